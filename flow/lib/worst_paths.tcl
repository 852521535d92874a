# Worst setup paths of a placed or routed design at the slow corner, one line each:
# slack, logic levels (cells between the registers, buffers included), startpoint, endpoint.
# PATHS_ODB, PATHS_SDC and PATHS_COUNT from the environment.
source $::env(PLATFORM_TCL)
read_db $::env(PATHS_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(PATHS_SDC)
estimate_parasitics -placement

# PATHS_INTERNAL=1 keeps to paths between registers
set between {}
if {[info exists ::env(PATHS_INTERNAL)] && $::env(PATHS_INTERNAL)} {
  set between [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
}
set ends [find_timing_paths -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack {*}$between]
puts [format "%8s %6s %6s  %s -> %s" slack levels buffers startpoint endpoint]
foreach end $ends {
  set levels 0
  set buffers 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [$pin instance]
    set master [[[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $inst]]] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    incr levels
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      incr buffers
    }
  }
  puts [format "%8.1f %6d %6d  %s -> %s" [get_property $end slack] $levels $buffers \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
