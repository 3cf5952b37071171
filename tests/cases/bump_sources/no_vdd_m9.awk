# Drops every M9 shape of VDD from a DEF's special nets.
/^SPECIALNETS/ { inside = 1 }
/^END SPECIALNETS/ { inside = 0 }
inside && /^ *- / { net = $2 }
inside && net == "VDD" && / M9 / { next }
{ print }
