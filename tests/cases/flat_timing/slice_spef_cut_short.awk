# The slice's parasitics cut short after 1,000 nets.
$1 == "*D_NET" && ++nets > 1000 { exit }
{ print }
