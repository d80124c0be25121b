# South row fault for the pad list

set block [ord::get_db_block]

# Swap two pads of the output bus, with their bond pads
foreach pair {{u_pad_ob_valid u_pad_ob_eoc} {IO_BOND_u_pad_ob_valid IO_BOND_u_pad_ob_eoc}} {
  set first [$block findInst [lindex $pair 0]]
  set second [$block findInst [lindex $pair 1]]
  set location [$first getLocation]
  $first setPlacementStatus PLACED
  $second setPlacementStatus PLACED
  $first setLocation {*}[$second getLocation]
  $second setLocation {*}$location
  $first setPlacementStatus FIRM
  $second setPlacementStatus FIRM
}
