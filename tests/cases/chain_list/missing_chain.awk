# Drops chain 15 from the top's report, so it lists 15 chains.
$1 != "15" { print }
