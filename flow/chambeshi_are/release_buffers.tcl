# Buffers out of the port regions
# Buffers that placement and repair put on a port register's nets join its
# group, and so stay in its strip, where a wire that leaves the strip has to
# come back for them. Only the registers stay in the groups.
set released 0
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $group removeInst $inst
      incr released
    }
  }
}
puts "Port regions: $released cells other than registers released"
