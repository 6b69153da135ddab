set build $::env(LEVEL_DIR)

# DETAILED ROUTE
# The edit session has already taken up the wires of every changed net and routed them globally. Each detailed
# route runs in a session of its own on the edited database, as the release 1.1 ECO does, and an attempt that stops
# on DRT-1231 or leaves violations names the nets that the next attempt takes up too.
close [open $build/eco_ripup.txt w]
close [open $build/eco_endpoints.txt w]
for {set attempt 1} {1} {incr attempt} {
  set log $build/eco_route_$attempt.log
  set ::env(ECO_ATTEMPT) $attempt
  set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $log flow/eco_route.tcl \
    > $build/eco_route_$attempt.out 2>@1} message]
  set file [open $log]
  set output [read $file]
  close $file
  puts -nonewline $output
  if {!$failed} {
    break
  }
  if {![regexp -line {^ECO route: attempt \d+ leaves \d+ nets} $output] || $attempt == 4} {
    error "ECO route: attempt $attempt failed ($message), see $log"
  }
}
puts "ECO route: routed in attempt $attempt"
