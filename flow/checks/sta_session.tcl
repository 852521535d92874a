# Shared parts of the own sta sessions (flat_timing.tcl, clock_slew.tcl): the platform's
# libraries for one corner, and the check that every driver has parasitics. Each proc
# takes the calling script's name, which starts its messages.

# The platform's lists for one corner (SS, TT or FF), for the three threshold voltages
# that synthesis used
proc read_platform_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach stem [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$stem
    }
  }
}

# PARASITIC ANNOTATION
# Returns {unannotated partial}, the driver pins that report_parasitic_annotation lists
# under each count, and stops on any line it does not know.
proc annotation_report {script} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set counts {}
  set drivers {unannotated {} partial {}}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
      dict lappend drivers $section $name
      continue
    } elseif {$section eq "partial" && [regexp {^  +\S} $line]} {
      continue
    } else {
      error "$script: unparsed line in the annotation report: '$line'"
    }
    if {[dict exists $counts $section]} {
      error "$script: the annotation report counts $section drivers twice"
    }
    dict set counts $section $count
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
      error "$script: the annotation report has no count of $section drivers"
    }
    if {[llength [dict get $drivers $section]] != [dict get $counts $section]} {
      error "$script: the annotation report counts [dict get $counts $section] $section drivers\
             and lists [llength [dict get $drivers $section]]"
    }
  }
  return [list [dict get $drivers unannotated] [dict get $drivers partial]]
}

# The clock tree's dummy loads (clkload*) have an output pin and no output net, and a
# buffer whose loads an ECO moved away drives a net with no load, so no extraction
# holds either. A zero pi model gives them the load they have, and any driver left
# without parasitics after that is a real gap and fails the session. Returns the number
# of drivers without a load.
proc has_load {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      $pins finish
      return 1
    }
  }
  $pins finish
  return 0
}

proc require_annotation {script} {
  set floating 0
  lassign [annotation_report $script] unannotated partial
  foreach name $unannotated {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "$script: the annotation report names $name, which is not a pin"
    }
    if {[has_load $pin]} continue
    foreach edge {rise fall} {
      sta::set_pi_model_cmd $pin $edge all 0 0 0
    }
    incr floating
  }

  lassign [annotation_report $script] unannotated partial
  if {[llength $unannotated] || [llength $partial]} {
    foreach name [lrange $unannotated 0 19] {
      puts "$script: no parasitics for $name"
    }
    foreach name [lrange $partial 0 19] {
      puts "$script: parasitics of $name miss some of its loads"
    }
    error "$script: [llength $unannotated] drivers without parasitics and\
           [llength $partial] with some loads missing"
  }
  puts "$script: every driver annotated, $floating without a load given a zero load"
  return $floating
}
