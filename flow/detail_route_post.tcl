# notch pins back to their full length, ending on the notch edge
foreach pin $::route_notch_pins {
  lassign $pin bterm layer shape status
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$shape
  $bpin setPlacementStatus $status
}
puts "detail route: [llength $::route_notch_pins] notch pins back to their full length"
