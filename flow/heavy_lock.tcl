# Runs one stage script (STAGE_SCRIPT) with each of its detailed routes under the heavy lock
# (HEAVY_LOCK), and the rest of the stage outside it.
#
# Detailed routing peaks at 25 to 35 GB, so two routes never run side by side (backend.mk,
# MEMORY). The route and ECO stages held the lock from start to end, and with it their global
# routing, repair and extraction, which need about 5 GB: in R14 that was 19 and 17 minutes of the
# route stages and about 10 of each ECO stage, in which the other revision could not route.
# Here only detailed_route takes the lock. The stage scripts themselves are unchanged, so the
# databases that they write are the same.
set stage_script $::env(STAGE_SCRIPT)
set heavy_lock $::env(HEAVY_LOCK)
set heavy_name [expr {[info exists ::env(HEAVY_NAME)] ? $::env(HEAVY_NAME) : $stage_script}]

# The lock's periods go to the same log as those of flow/heavy.sh.
proc heavy_stamp {event} {
  set time [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S -gmt 1]
  set log [open $::heavy_lock.log a]
  puts $log "$time $event $::heavy_name detailed_route"
  close $log
  puts "heavy_lock: $event at $time"
}

rename detailed_route detailed_route_unlocked
proc detailed_route {args} {
  # The lock is held by a child flock for as long as its input stays open. It prints one line
  # once it has the lock; closing the pipe ends it and frees the lock, and so does this
  # process's end, however it ends.
  heavy_stamp wait
  set lock [open [list | flock $::heavy_lock sh -c {echo locked; cat > /dev/null}] r+]
  if {[gets $lock line] < 0 || $line ne "locked"} {
    error "heavy lock: flock on $::heavy_lock did not give the lock"
  }
  heavy_stamp take
  set code [catch {uplevel 1 [list detailed_route_unlocked {*}$args]} result options]
  close $lock
  heavy_stamp free
  return -options $options $result
}

source $stage_script
