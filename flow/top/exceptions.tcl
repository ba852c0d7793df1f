# Endpoints that each timing exception of rdm_top covers, one mode per session
# Environment: MODE (func or shift), CORNER (SS or FF), TOP_DB, PART_VIEWS, SDC, TOML (read for its
# [[retimed]] entries when set) and OUT (the mode's part of the table)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set root_dir [file dirname $flow_dir]
source $flow_dir/common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set top_db [file normalize [setting TOP_DB $root_dir/build/top/5_eco.odb]]
set part_views [file normalize [setting PART_VIEWS $root_dir/build/top/views]]
set sdc [file normalize [setting SDC $root_dir/constraints/rdm_top_$mode.sdc]]
set toml [setting TOML ""]
set out [file normalize [setting OUT $root_dir/build/top/reports/exceptions_$mode.txt]]
file mkdir [file dirname $out]

# inputs
set inputs [list "database" $top_db "partition view" $part_views/rdm_part_$corner.lib "constraints" $sdc]
if {$toml ne ""} {
  lappend inputs "sign-off configuration" [file normalize $toml]
}
foreach {what file} $inputs {
  if {![file isfile $file]} {
    fail "missing $what $file"
  }
}

# design
read_corner_libraries $corner
read_liberty $part_views/rdm_part_$corner.lib
read_db $top_db

# Commands of the constraints file, each with the line it starts on
proc sdc_commands {file} {
  set channel [open $file]
  set commands {}
  set text ""
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$text eq ""} {
      if {[regexp {^\s*(#|$)} $line]} continue
      set start $number
    }
    append text $line \n
    if {[info complete $text] && ![regexp {\\\n$} $text]} {
      lappend commands $start [string trim $text]
      set text ""
    }
  }
  close $channel
  if {$text ne ""} {
    fail "$file ends inside the command that starts on line $start"
  }
  return $commands
}

# The written reason of a command: the comment block that heads the group of lines it stands in
proc reason {lines number} {
  set comment {}
  for {set at [expr {$number - 2}]} {$at >= 0} {incr at -1} {
    set line [string trim [lindex $lines $at]]
    if {$line eq ""} break
    if {[string index $line 0] eq "#"} {
      set comment [linsert $comment 0 [string trim [string range $line 1 end]]]
    } elseif {[llength $comment]} {
      break
    }
  }
  # a group label ahead of the reason, such as "core reset"
  while {[llength $comment] > 1 && [llength [lindex $comment 0]] <= 5 && ![regexp {[.:]$} [lindex $comment 0]]} {
    set comment [lrange $comment 1 end]
  }
  join $comment " "
}

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set path_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
set flag_options {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path -asynchronous
                  -logically_exclusive -physically_exclusive -allow_paths}

# An exception anywhere but at the top level of the file (a loop, a proc, a sourced file) has no
# line of its own here, so it stops the script instead of going untabulated.
foreach command $exception_commands {
  rename ::$command ::real_$command
  proc ::$command {args} [list error "cannot parse $command inside a loop, proc or sourced file"]
}

proc record {number command args} {
  set filters {}
  set groups {}
  set value ""
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    if {$word in $::path_options} {
      lappend filters $word [lindex $args [incr at]]
    } elseif {$word eq "-group"} {
      lappend groups [lindex $args [incr at]]
    } elseif {$word in {-comment -name}} {
      incr at
    } elseif {$word in $::flag_options} {
    } elseif {[string is double -strict $word] && $value eq ""} {
      set value $word
    } else {
      error "option '$word' is not understood"
    }
  }
  if {$command eq "set_clock_groups" ? ![llength $groups] : ![llength $filters]} {
    error "names no objects"
  }
  lappend ::exceptions [dict create line $number command $command arguments $args filters $filters groups $groups]
}

# constraints
# Every other command runs as read_sdc would run it. The exceptions are held back: the delay limits
# first, since they give paths from unclocked inputs an arrival, then the count, as the sign-off does.
set ::clock_tree_built 1
set lines [split [read [set channel [open $sdc]]] \n]
close $channel
set exceptions {}
# The SDCs find the speed grade's file beside themselves through info script.
info script $sdc
foreach {number text} [sdc_commands $sdc] {
  set command [lindex [regexp -inline {^\S+} $text] 0]
  if {$command in $exception_commands} {
    if {[catch {uplevel #0 "record $number $text"} message]} {
      fail "$sdc:$number: cannot parse $command: $message"
    }
  } elseif {[catch {uplevel #0 $text} message]} {
    fail "$sdc:$number: $message"
  }
}
set_propagated_clock [all_clocks]
foreach exception $exceptions {
  if {[dict get $exception command] in {set_max_delay set_min_delay}} {
    real_[dict get $exception command] {*}[dict get $exception arguments]
  }
}

# Endpoint kinds: a register or port bus without its bit indices, and a partition's pins by copy
proc kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [regsub -all {\[\d+\]} $name {[]}]"
  }
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  set cell [get_full_name $instance]
  set port [lindex [split $name /] end]
  if {$master eq "rdm_part"} {
    return "$cell pin [regsub -all {\[\d+\]} $port {[]}]"
  }
  regsub {\$.*$} $cell {} register
  return "[regsub -all {\[\d+\]} $register {[]}] $port"
}

proc endpoints {filters} {
  set pins {}
  foreach path [find_timing_paths -path_delay min_max {*}$filters -group_path_count 10000000 -endpoint_path_count 1] {
    dict set pins [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
  return $pins
}

proc shown {objects} {
  set names {}
  foreach object $objects {
    if {[catch {get_full_name $object} name] && [catch {get_name $object} name]} {
      set name $object
    }
    lappend names [regsub -all {\[\d+\]} $name {[]}]
  }
  set names [lsort -unique $names]
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 3] { }] and [expr {[llength $names] - 4}] more"
  }
  join $names " "
}

# table
set report [open $out w]
puts $report "mode $mode, corner $corner, [file tail $top_db] ([clock format [file mtime $top_db] -format {%Y-%m-%d %H:%M}]),\
  [file tail $sdc]"
puts $report ""
set total 0
set every {}
set empty {}
set notes {}
foreach exception $exceptions {
  set number [dict get $exception line]
  set command [dict get $exception command]
  set filters [list [dict get $exception filters]]
  if {$command eq "set_clock_groups"} {
    set filters {}
    foreach one [dict get $exception groups] {
      foreach other [dict get $exception groups] {
        if {$one ne $other} { lappend filters [list -from $one -to $other] }
      }
    }
  }
  set pins {}
  foreach filter $filters {
    set pins [dict merge $pins [endpoints $filter]]
  }
  set kinds {}
  dict for {name pin} $pins {
    dict incr kinds [kind $pin]
    dict set every $name 1
  }
  incr total [dict size $pins]
  set words [lmap {option objects} [dict get $exception filters] { list $option [shown $objects] }]
  set note [string trim "[lsearch -all -inline -regexp [dict get $exception arguments] {^-(setup|hold|ignore_clock_latency)$}]"]
  puts $report [format "%s:%d %s %s %s" [file tail $sdc] $number $command $note [join [concat {*}$words] { }]]
  puts $report "  reason: [reason $lines $number]"
  puts $report "  endpoints: [dict size $pins]"
  set sorted [lsort -stride 2 -index 1 -integer -decreasing $kinds]
  foreach {kind count} [lrange $sorted 0 23] {
    puts $report [format "    %6d %s" $count $kind]
  }
  if {[llength $sorted] > 24} {
    set rest 0
    foreach {kind count} [lrange $sorted 24 end] { incr rest $count }
    puts $report [format "    %6d in %d more groups" $rest [expr {[llength $sorted] / 2 - 12}]]
  }
  if {[reason $lines $number] eq ""} {
    lappend empty "$command at line $number has no written reason"
  }
  if {[dict size $pins] == 0} {
    lappend notes "$command at line $number covers no endpoint"
  }
}
puts $report ""
puts $report "mode $mode: [llength $exceptions] exceptions, $total excepted endpoints summed over them,\
  [dict size $every] distinct"

# [[retimed]] entries: the registers that each pattern names in the layout
proc toml_retimed {file} {
  set channel [open $file]
  set entries {}
  set table ""
  set entry {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> name]} {
      if {$table eq "retimed"} { lappend entries $entry }
      set table [string trim $name]
      set entry {}
    } elseif {$table eq "retimed" && [regexp {^\s*(registers|reason)\s*=\s*(.*)$} $line -> key value]} {
      dict set entry $key [string trim $value]
    }
  }
  if {$table eq "retimed"} { lappend entries $entry }
  close $channel
  return $entries
}
if {$toml ne ""} {
  puts $report ""
  set entries [toml_retimed $toml]
  set flops {}
  foreach cell [all_registers -cells] {
    dict set flops [get_full_name $cell] 1
  }
  if {![llength $entries]} {
    lappend empty "[file tail $toml] has no \[\[retimed\]\] entry"
  }
  foreach entry $entries {
    if {![dict exists $entry registers] || ![regexp {^\[(.*)\]$} [dict get $entry registers] -> list]
        || ![dict exists $entry reason]} {
      fail "cannot parse the \[\[retimed\]\] entry [string trim $entry] of $toml"
    }
    set patterns [lmap word [split $list ,] { string trim $word " \"" }]
    set registers {}
    foreach pattern $patterns {
      foreach cell [get_cells -quiet $pattern] {
        if {[dict exists $flops [get_full_name $cell]]} { dict set registers [get_full_name $cell] $cell }
      }
    }
    set kinds {}
    dict for {name cell} $registers {
      regsub {\$.*$} $name {} register
      dict incr kinds [regsub -all {\[\d+\]} $register {[]}]
    }
    puts $report "retimed [join $patterns { }]"
    puts $report "  reason: [string trim [dict get $entry reason] \"]"
    puts $report "  registers: [dict size $registers]"
    dict for {kind count} $kinds {
      puts $report [format "    %6d %s" $count $kind]
    }
    if {![dict size $registers]} {
      lappend notes "the \[\[retimed\]\] entry [join $patterns { }] names no register"
    }
  }
}

# Exceptions and entries that match nothing are the sign-off's to judge, so they are only noted.
foreach message $notes {
  puts $report "NOTE $message"
}
foreach message $empty {
  puts $report "FAIL $message"
}
close $report
puts [exec cat $out]
if {[llength $empty]} {
  fail "[llength $empty] exceptions or entries in mode $mode lack a written reason"
}
