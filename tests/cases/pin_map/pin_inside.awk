# Moves the shape of scan_out[3] 5 um into the block, off the south edge.
$1 == "PIN" { pin = $2 }
$1 == "END" { if ($2 == pin) pin = "" }
pin == "scan_out[3]" && $1 == "RECT" { $3 = $3 + 5; $5 = $5 + 5 }
{ print }
