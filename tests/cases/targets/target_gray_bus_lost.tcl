# The first synchronizer stages of lane 3 lose their name, so only three
# pointer buses can be found.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {g_lane?\[3?\].u_front_end/g_pointer_sync*.u_sync/first*} [$inst getName]]} {
    $inst rename [string map {/first /stage_one} [$inst getName]]
  }
}
