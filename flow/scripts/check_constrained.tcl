# Unconstrained endpoint check

# Stops the flow when any endpoint has no timing check, which an unclocked
# register, a port without a delay or an unstitched scan pin gives.
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks
}
set lines [split [string trim $report] "\n"]
foreach line [lrange $lines 0 19] {
  puts "timing check: $line"
}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $report -> count] && $count > 0} {
  error "timing check: $count unconstrained endpoints"
}
if {[regexp {Warning} $report]} {
  error "timing check: check_setup reports problems"
}
puts "timing check: every endpoint is constrained"
