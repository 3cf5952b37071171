// Stuck-at faults that a testbench plants in the SRAM models.
package swq_fault_pkg;

  typedef struct {
    string path;     // instance path of the macro, or a trailing part of it
    int    address;
    int    bit_index;
    bit    value;
  } stuck_fault_t;

  stuck_fault_t faults[$];

  function automatic void add_stuck_fault(string path, int address, int bit_index, bit value);
    stuck_fault_t fault;
    fault.path = path;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    faults.push_back(fault);
  endfunction

  function automatic void clear_faults();
    faults.delete();
  endfunction

  // Hierarchy names are compared with '/' taken as '.', and escape
  // backslashes and blanks dropped. A flattened netlist then still matches:
  // synthesis keeps the dotted path as one escaped name, and the router
  // writes it with '/' between the levels. Each name is converted once,
  // because the models match on every access.
  string plain_paths[string];

  function automatic string plain_path(string path);
    string result;
    if (plain_paths.exists(path)) begin
      return plain_paths[path];
    end
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") begin
        result = {result, "."};
      end else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, string'(path[i])};
      end
    end
    plain_paths[path] = result;
    return result;
  endfunction

  // A path matches the model's own %m when its names end that path, name
  // by name, because simulators put different prefixes ahead of the top.
  // A name in the model's path may also carry a prefix that ends in an
  // underscore: the netlists flattened for gate-level simulation write each
  // instance name with one (u_u_table for u_table).
  function automatic bit name_matches(string own, string name);
    int start;
    if (own == name) begin
      return 1;
    end
    start = own.len() - name.len();
    return start > 0 && own[start - 1] == "_" && own.substr(start, own.len() - 1) == name;
  endfunction

  function automatic bit path_matches(string own, string path);
    string full;
    string tail;
    int full_end;
    int tail_end;
    full = plain_path(own);
    tail = plain_path(path);
    if (tail.len() == 0) begin
      return 0;
    end
    full_end = full.len();
    tail_end = tail.len();
    while (tail_end > 0) begin
      int full_start;
      int tail_start;
      if (full_end <= 0) begin
        return 0;
      end
      full_start = full_end;
      while (full_start > 0 && full[full_start - 1] != ".") full_start--;
      tail_start = tail_end;
      while (tail_start > 0 && tail[tail_start - 1] != ".") tail_start--;
      if (!name_matches(full.substr(full_start, full_end - 1), tail.substr(tail_start, tail_end - 1))) begin
        return 0;
      end
      full_end = full_start - 1;
      tail_end = tail_start - 1;
    end
    return 1;
  endfunction

endpackage
