read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(INPUT)
set block [ord::get_db_block]

# CLOCK BUFFERS
set buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    incr buffers
  }
}

# WIRE
sta::redirect_string_begin
report_wire_length -summary -global_route
set summary [sta::redirect_string_end]
set wire 0.0
foreach {- length} [regexp -all -inline -line {^Metal\d+\s+([0-9.]+)um} $summary] {
  set wire [expr {$wire + $length}]
}
if {$wire == 0.0} {
  error "no global route wire in [file tail $::env(INPUT)]"
}
set output [open $::env(OUTPUT) w]
puts $output "input $::env(INPUT)"
puts $output "clock_buffers $buffers"
puts $output [format "global_route_wire_mm %.1f" [expr {$wire / 1000}]]
close $output
