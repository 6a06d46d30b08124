# CONGESTED GUIDES
# The antenna repair's own reroute marks its guides congested wherever the
# session's incremental route left overflow, which -allow_congestion had
# let through, and the detailed router then refuses every guide
# (DRT-0352). Such guides are written again without the mark, as the
# incremental route's own -allow_congestion does.
proc clear_guide_congestion {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr cleared
    }
  }
  puts "congested guides written again: $cleared"
}
