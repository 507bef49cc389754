# the first register of the first clock, by pin name, gets a fixed 20 ps wire delay from its leaf driver, in
# place of the extracted one of about a picosecond
set clock [lindex $::env(CLOCK_NAMES) 0]
set planted ""
foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
  if {$planted eq "" || [string compare [get_full_name $pin] [get_full_name $planted]] < 0} {
    set planted $pin
  }
}
set driver [get_pins -of_objects [get_nets -of_objects $planted] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $planted 20
puts "planted: 20 ps from [get_full_name $driver] to [get_full_name $planted]"
set record [open $::env(CLOCK_OUT)/planted.txt w]
puts $record [get_full_name $planted]
close $record
