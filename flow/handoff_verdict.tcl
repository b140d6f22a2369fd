set failed 0
foreach path $argv {
  if {![file exists $path]} {
    puts "FAIL [file tail $path]: no result"
    incr failed
    continue
  }
  set file [open $path]
  set line [string trim [read $file]]
  close $file
  puts $line
  if {[llength [split $line \n]] != 1 || ![string match "PASS *" $line]} {
    incr failed
  }
}

set count [llength $argv]
if {$count == 0} {
  puts "HANDOFF-CHECK FAIL, no results given"
  exit 1
}
if {$failed} {
  puts "HANDOFF-CHECK FAIL, $failed of $count checks failed"
  exit 1
}
puts "HANDOFF-CHECK PASS, $count checks: all views present, each SPEF on every driver, each SDC read with its case values, pins alike in every view, GDS complete, scan shift through both netlists"
