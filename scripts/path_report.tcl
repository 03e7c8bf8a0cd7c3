#!/bin/sh
# ============================================================================
# path_report.tcl : worst timing paths by mode and corner
# ============================================================================
# Each mode gets a session of its own at each corner, because the SDC gives
# port delays a reference pin, which OpenSTA can neither replace nor unset
# when a second mode is read.
# restart under openroad, one session a corner and mode \
status=0; build="${BUILD:-build/bantry_vsu}"; for corner in ss ff; do rm -f "$build/reports/paths_$corner.txt"; for mode in func shift; do env BUILD="$build" PATHS_INPUT="${1:-$build/6_final.odb}" PATHS_SPEF="${2:-}" PATHS_CORNER=$corner PATHS_MODE=$mode openroad -exit -no_init -no_splash -threads "${THREADS:-3}" "$0" || status=1; done; done; exit $status

set input    $::env(PATHS_INPUT)
set spef     $::env(PATHS_SPEF)
set corner   $::env(PATHS_CORNER)
set mode     $::env(PATHS_MODE)
set reports  $::env(BUILD)/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set tag      [string toupper $corner]
set started  [clock seconds]
file mkdir $reports

proc stop {message} {
  puts stderr "path_report: $::mode $::corner: $message"
  exit 1
}

set lines {}
proc say {line} {
  lappend ::lines $line
}

proc title {text} {
  set rule [string repeat = 76]
  say ""
  say $rule
  say $text
  say $rule
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Without a SPEF argument the corner's SPEF from sign-off's own extraction
# is read, and the views' SPEF when there is none. The sign-off folder
# outlives rebuilds of the block, so its SPEF counts only when it is newer
# than the database. SPEF "none" estimates the wires instead.
if {![file exists $input]} {
  stop "database $input does not exist"
}
if {$spef eq ""} {
  set spef $::env(BUILD)/views/bantry_vsu.spef
  set wires "$spef (hand-off views)"
  foreach extracted [glob -nocomplain build/signoff/full/parasitics/*.spef] {
    if {[string equal -nocase [file rootname [file tail $extracted]] $corner]
        && [file mtime $extracted] >= [file mtime $input]} {
      set spef $extracted
      set wires "$spef (sign-off extraction)"
    }
  }
} else {
  set wires $spef
}
if {$spef ne "none" && ![file exists $spef]} {
  stop "SPEF $spef does not exist"
}
set sdc constraints/$mode.sdc
if {![file exists $sdc]} {
  stop "constraints $sdc do not exist"
}

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------
source [file dirname [info script]]/corner_liberty.tcl
read_corner_liberty $platform $tag
read_db $input

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
if {$spef eq "none"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[grt::have_routes]} {
    set estimate -global_routing
    set wires "none, estimated from the global routes"
  } else {
    set estimate -placement
    set wires "none, estimated from the placement"
  }
}

proc annotate {} {
  if {$::spef eq "none"} {
    estimate_parasitics $::estimate
  } else {
    read_spef $::spef
  }
}

# The SDC places the port delays at the routed tree's mean arrival, so the
# wires are annotated before it. They are annotated again after it, since
# a load set later is timed wrongly until the SPEF is read again.
annotate
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
annotate

# A SPEF that belongs to another database leaves nets bare. Drivers
# without parasitics pass only where nothing is loaded, as on the tree's
# dummy loads and the SRAMs' unused outputs.
if {$spef ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $listing -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $listing -> partial]} {
    stop "the parasitic annotation report cannot be read"
  }
  if {$partial > 0} {
    stop "$partial drivers are partly annotated by $spef"
  }
  foreach line [split $listing \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "unannotated driver $name is not in the database"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction==output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      stop "$spef gives no parasitics for the loaded net of $name"
    }
  }
  append wires ", $bare unloaded drivers without parasitics"
}

# The derates are taken from the constraints as the session holds them.
set held $reports/paths_${mode}_$corner.sdc
write_sdc $held
set stream [open $held]
set derates {}
foreach line [split [read $stream] \n] {
  if {[string match "set_timing_derate *" $line]} {
    lappend derates $line
  }
}
close $stream
file delete $held
if {[llength $derates] == 0} {
  stop "$sdc sets no timing derate"
}

set clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    stop "clock [get_name $clock] is not propagated"
  }
  lappend clocks [get_name $clock]
}

title "Mode $mode, corner $tag"
say [format "%-12s %s" Database $input]
say [format "%-12s %s" Parasitics $wires]
say [format "%-12s %s" Libraries "ASAP7 LVT and SLVT at $tag, fakeregfile_64x64 typical view"]
say [format "%-12s %s" Constraints "$sdc, clocks propagated ([join $clocks {, }])"]
set heading Derates
foreach line $derates {
  say [format "%-12s %s" $heading $line]
  set heading ""
}

# ----------------------------------------------------------------------------
# Path summary
# ----------------------------------------------------------------------------
# Cells that synthesis or the flow named at the top level, such as merged
# gates, clock gates and tree buffers, are given the unit "top".
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^([^.]+)\.} $instance -> unit]} {
    return $unit
  }
  return top
}

# A path end is freed by the next timing search, so what the summary needs
# is copied out of it at once.
proc copy_path {path_end} {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  return [dict create start $start end $end \
    start_name [get_full_name $start] end_name [get_full_name $end] \
    start_port [get_property $start is_port] \
    slack [get_property $path_end slack] check [$path_end check_role]]
}

proc path_report {side summary digits} {
  set through {}
  if {[dict get $summary start_port]} {
    set from [dict get $summary start]
  } else {
    set from [get_cells -of_objects [dict get $summary start]]
    set through [list -through [dict get $summary start]]
  }
  sta::redirect_string_begin
  report_checks -path_delay $side -from $from {*}$through -to [dict get $summary end] \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits $digits
  set kept {}
  foreach line [split [string trimright [sta::redirect_string_end]] \n] {
    if {![regexp {^\[(WARNING|INFO) } $line]} {
      lappend kept $line
    }
  }
  return $kept
}

# One line of a report: time, delay, pin and description, or nothing for a
# line without figures
proc report_line {line} {
  if {![regexp {^\s*((?:-?[0-9]+(?:\.[0-9]+)?\s+)+)([\^v]\s+)?(\S.*)$} $line -> figures edge description]} {
    return {}
  }
  set pin ""
  if {$edge ne ""} {
    regexp {^(\S+)} $description -> pin
  }
  return [dict create time [lindex $figures end] delay [lindex $figures end-1] pin $pin \
    description [string trim $description]]
}

proc clock_edge {entry} {
  regexp {^clock \S+ \((rise|fall) edge\)$} [dict get $entry description]
}

proc clock_entry {entry} {
  expr {[dict get $entry pin] ne "" || [clock_edge $entry]
        || [regexp {^clock (source latency|network delay)} [dict get $entry description]]}
}

# A pin name without a slash is a port of the block.
proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {$slash - 1}]]
}

# The figures are read from the report at three digits, and the one printed
# has the usual single digit.
proc path_excerpt {label side summary} {
  set start_name [dict get $summary start_name]
  set end_name   [dict get $summary end_name]

  # Launch and capture sections
  set section launch
  set launch  {}
  set capture {}
  foreach line [path_report $side $summary 3] {
    regexp {^Path Group: (.*)$} $line -> group
    regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack
    if {$section eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> data_arrival]} {
      set section capture
      continue
    }
    if {$section eq "capture" && [regexp {data required time} $line]} {
      set section summary
      continue
    }
    if {$section in {launch capture}} {
      set entry [report_line $line]
      if {[dict size $entry]} {
        lappend $section $entry
      }
    }
  }
  foreach {name line} {group "path group" slack slack data_arrival "data arrival time"} {
    if {![info exists $name]} {
      stop "$label: the report of $start_name to $end_name has no $line line"
    }
  }
  if {abs($slack - [dict get $summary slack]) > 0.002} {
    stop "$label: the report gives slack $slack, the path end [dict get $summary slack]"
  }

  # Data path origin: the launching clock pin, or the external delay of a port
  set start -1
  set first -1
  for {set i 0} {$i < [llength $launch]} {incr i} {
    set entry [lindex $launch $i]
    if {[dict get $entry description] eq "input external delay"} {
      set first $i
    }
    if {[dict get $entry pin] eq $start_name} {
      set start $i
      break
    }
  }
  if {![dict get $summary start_port]} {
    set first [expr {$start - 1}]
  }
  if {$start < 1 || $first < 0} {
    stop "$label: no launch line ahead of $start_name in the report"
  }
  if {[dict get [lindex $launch end] pin] ne $end_name} {
    stop "$label: the report does not end at $end_name"
  }
  set origin [dict get [lindex $launch $first] time]

  # Cells and wires: a step between pins of one instance is a cell arc, any
  # other step is a wire.
  set levels 0
  set wire   0.0
  foreach from [lrange $launch $start end-1] to [lrange $launch [expr {$start + 1}] end] {
    set from_pin [dict get $from pin]
    set to_pin   [dict get $to pin]
    if {$from_pin eq "" || $to_pin eq ""} {
      stop "$label: a data path line without a pin after $from_pin"
    }
    set instance [instance_of $to_pin]
    if {$instance ne "" && $instance eq [instance_of $from_pin]} {
      incr levels
    } else {
      set wire [expr {$wire + [dict get $to delay]}]
    }
  }
  set data_delay [expr {$data_arrival - $origin}]
  if {$data_delay <= 0.0} {
    stop "$label: data path delay $data_delay ps from $start_name"
  }

  # Clock arrivals
  set launch_edge  ""
  set launch_clock ""
  set clock_lines [expr {[dict get $summary start_port] ? $first : $start}]
  foreach entry [lrange $launch 0 [expr {$clock_lines - 1}]] {
    if {[clock_edge $entry]} {
      set launch_edge [dict get $entry time]
    }
    if {$launch_edge ne "" && [clock_entry $entry]} {
      set launch_clock [dict get $entry time]
    }
  }
  set capture_edge  ""
  set capture_clock ""
  set crpr  ""
  set bound ""
  set in_clock 0
  foreach entry $capture {
    set description [dict get $entry description]
    if {[clock_edge $entry]} {
      set capture_edge [dict get $entry time]
      set capture_clock $capture_edge
      set in_clock 1
    } elseif {$in_clock && [clock_entry $entry]} {
      set capture_clock [dict get $entry time]
    } else {
      set in_clock 0
    }
    if {$description eq "clock reconvergence pessimism"} {
      set crpr [dict get $entry delay]
    }
    if {$description in {max_delay min_delay}} {
      set bound [dict get $entry delay]
    }
  }
  if {$launch_edge eq "" && $capture_edge eq "" && $bound ne ""} {
    set clocked 0
  } elseif {$launch_clock ne "" && $capture_clock ne "" && $crpr ne ""} {
    set clocked 1
  } else {
    stop "$label: the clock lines of $start_name to $end_name cannot be read"
  }

  title $label
  say [format "%-24s %s" "Start point" $start_name]
  say [format "%-24s %s" "End point" $end_name]
  say [format "%-24s %s to %s" "Units" [unit_of [dict get $summary start]] [unit_of [dict get $summary end]]]
  say [format "%-24s %s, path group %s" "Check" [dict get $summary check] $group]
  say [format "%-24s %d" "Logic levels" $levels]
  say [format "%-24s %8.1f ps" "Data arrival" $data_arrival]
  if {$clocked} {
    set skew [expr {($capture_clock - $capture_edge) - ($launch_clock - $launch_edge)}]
    say [format "%-24s %8.1f ps (edge at %.1f)" "Launch clock arrival" $launch_clock $launch_edge]
    say [format "%-24s %8.1f ps (edge at %.1f)" "Capture clock arrival" $capture_clock $capture_edge]
    say [format "%-24s %8.1f ps" "Clock skew" $skew]
    say [format "%-24s %8.1f ps" "CRPR" $crpr]
    say [format "%-24s %8.1f ps" "Skew with CRPR" [expr {$skew + $crpr}]]
  } else {
    say [format "%-24s %s" "Clock arrivals" [format "clock latency ignored, bound %.1f ps" $bound]]
  }
  say [format "%-24s %8.1f ps" "Data path delay" $data_delay]
  say [format "%-24s %8.1f ps (%.1f%%)" "Wire delay" $wire [expr {100.0 * $wire / $data_delay}]]
  say [format "%-24s %8.1f ps" "Slack" $slack]
  return [join [path_report $side $summary 1] \n]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
set side  [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $side]
set table [expr {$mode eq "func" && $corner eq "ss"}]
set ends [find_timing_paths -path_delay $side -group_path_count [expr {$table ? 100 : 1}] \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  stop "no $check path found"
}
set worst [copy_path [lindex $ends 0]]

set endpoints [dict create]
if {$table} {
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {![dict exists $endpoints $name] && [dict size $endpoints] < 100} {
      dict set endpoints $name [list [unit_of $pin] [get_property $path_end slack]]
    }
  }
}

set full_report [path_excerpt "Worst $check path, mode $mode, corner $tag" $side $worst]

# ----------------------------------------------------------------------------
# Units of the worst setup endpoints
# ----------------------------------------------------------------------------
if {$table} {
  set units [dict create]
  dict for {name figures} $endpoints {
    lassign $figures unit slack
    if {[dict exists $units $unit]} {
      lassign [dict get $units $unit] count low
      dict set units $unit [list [incr count] [expr {min($low, $slack)}]]
    } else {
      dict set units $unit [list 1 $slack]
    }
  }
  set rows {}
  dict for {unit figures} $units {
    lappend rows [list $unit {*}$figures]
  }
  title "Units of the [dict size $endpoints] worst setup endpoints, mode $mode, corner $tag"
  say "Every max check counts: setup, recovery, clock gating, output delay and set_max_delay."
  say [format "%-18s %9s %16s" Unit Endpoints "Worst slack (ps)"]
  foreach row [lsort -real -index 2 $rows] {
    lassign $row unit count slack
    say [format "%-18s %9d %16.1f" $unit $count $slack]
  }
}

# ----------------------------------------------------------------------------
# Full report
# ----------------------------------------------------------------------------
say ""
say [format "Session time %d s" [expr {[clock seconds] - $started}]]
puts [join $lines \n]

title "Report of the worst $check path, mode $mode, corner $tag"
say $full_report

set stream [open $reports/paths_$corner.txt a]
puts $stream [join $lines \n]
close $stream
