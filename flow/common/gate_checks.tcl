source flow/common/load.tcl
set failures 0

# CONSTRAINTS
# check_setup returns 0 when it has warned
if {![check_setup -unconstrained_endpoints -no_clock -verbose]} {
  puts "fail  unconstrained endpoints or unclocked registers"
  incr failures
} else {
  puts "pass  every endpoint constrained and every register clocked"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "fail  supply $net: $message"
    incr failures
  } else {
    puts "pass  supply $net connected"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] || !$inside} {
    puts "fail  macro [$inst getName] [$inst getPlacementStatus], inside the core: $inside"
    incr failures
  } else {
    puts "pass  macro [$inst getName] fixed inside the core"
  }
}

# PLACEMENT
if {[catch {check_placement} message]} {
  puts "fail  placement: $message"
  incr failures
} else {
  puts "pass  placement legal"
}

puts "$failures failed"
if {$failures} {
  exit 1
}
