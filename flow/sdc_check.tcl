# Constraint check

# Read the constraints again with the output kept, because the flow's own
# copy drops every name that matches nothing.
utl::redirectStringBegin
set failed [catch { read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc } message]
set output [utl::redirectStringEnd]
puts $output
if { $failed } {
  utl::error FLW 550 "The constraints do not read: $message"
}

# Fail on any name that matches nothing
set unmatched {}
foreach line [split $output "\n"] {
  if { [regexp {not found|does nothing|matches nothing|no match} $line] } {
    lappend unmatched $line
  }
}
if { [llength $unmatched] > 0 } {
  utl::error FLW 551 "[llength $unmatched] constraints match nothing, first: [lindex $unmatched 0]"
}

# Fail on an unconstrained endpoint
if { ![check_setup -verbose -unconstrained_endpoints] } {
  utl::error FLW 552 "The constraints leave endpoints unconstrained."
}
puts "Constraints: every name matches, every endpoint constrained."
