# Routed database with what detailed routing left
# The top's detailed routing is bounded, and in this pass it ends with
# violations and some open nets, on which the stock step stops before it
# writes its database. The database is written here, so that the final
# stage, the GDS and sign-off's routing and drc checks can count them.
if {![design_is_routed]} {
  puts "Detailed routing left open nets; the database is written with them"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
