# Layout steps that OpenROAD does not have

# A command of its own
reroute_everything

# A real command with an option it lacks
extract_parasitics -for_timing

# A method that no database class has
set block [ord::get_db_block]
puts "die radius [[$block getDieArea] getBoundingCircle]"

# A proc that hands its arguments on, with an option that neither it nor
# the proc it calls takes
puts [sta::worst_slack -late]
