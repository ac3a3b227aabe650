# Bad input for the Gray bus report: 1,000 fF of extra wire load on the net
# into the first synchronizer stage of lane 0's write pointer bit 2, which
# slows that bit alone and must fail that bus on skew
set data_pin ""
foreach cell [dict get $::first_stages "0 u_write_pointer_sync 2"] {
  set data_pin [pin_named $cell D]
}
if {$data_pin eq ""} {
  error "gray_skew case: no D pin on lane 0 write pointer bit 2"
}
set net [get_nets -of_objects $data_pin]
set_load 1000 $net
puts "gray_skew case: 1000 fF on [get_full_name $net]"
