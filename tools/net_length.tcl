# laypnr's length bound for nets: a net with a greatest length goes first in
# its routers and gives way last, and is kept near that length.
# ::apply_net_length_bounds takes {net bound ...}, bounds in um, and returns
# how many nets it bounded.
proc ::apply_net_length_bounds {bounds} {
  set bounded 0
  foreach {net bound} $bounds {
    set_net_routing -max_length [format %.1f $bound] [$net getName]
    incr bounded
  }
  return $bounded
}
