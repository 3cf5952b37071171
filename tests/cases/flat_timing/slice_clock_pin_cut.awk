# The slice netlist with the clock pin of bist_busy left open.
index($0, "\\bist_busy$_SDFF_PP0_ ") { cut = 1 }
cut && sub(/\.CLK\([^)]*\)/, ".CLK()") { cut = 0; found = 1 }
{ print }
END { if (!found) exit 1 }
