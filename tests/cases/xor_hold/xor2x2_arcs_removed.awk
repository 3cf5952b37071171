# The fast SIMPLE library with every timing group of XOR2x2_ASAP7_75t_R
# removed, so no path passes the cell.
function braces(text,    opened, closed) {
    opened = gsub(/\{/, "{", text)
    closed = gsub(/\}/, "}", text)
    return opened - closed
}

/^[ \t]*cell[ \t]*\([ \t]*"?XOR2x2_ASAP7_75t_R"?[ \t]*\)/ { in_cell = 1; cell_depth = 0 }

in_cell && !skip && /^[ \t]*timing[ \t]*\([ \t]*\)[ \t]*\{/ {
    skip = 1
    skip_depth = 0
    removed++
}

skip {
    skip_depth += braces($0)
    if (skip_depth <= 0) skip = 0
    next
}

in_cell {
    cell_depth += braces($0)
    if (cell_depth <= 0) in_cell = 0
}

{ print }

END { if (!removed) exit 1 }
