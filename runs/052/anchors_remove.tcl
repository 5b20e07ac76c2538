# remove the trial anchors and give the scan inputs back to scan_en, as the swap stage left them
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match anchor_pin_* [$bterm getName]]} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $scan_en }
  odb::dbBTerm_destroy $bterm
  odb::dbNet_destroy $net
  incr removed
}
puts "anchors removed: $removed"
