source [file dirname [info script]]/common.tcl
set_thread_count 4

# Sign-off sources its files at the global level, so that a later file can
# use the variables of an earlier one. Any warning stops the run, as in
# read_constraints.
proc read_global {sdc} {
  if {![file isfile $sdc]} {
    fail "no SDC $sdc"
  }
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
  }
  set code [catch {uplevel #0 [list source $sdc]} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$code} {
    fail "SDC $sdc: $message"
  }
  if {[llength $::sdc_warnings]} {
    fail "SDC $sdc: [join $::sdc_warnings {; }]"
  }
}

proc analysis {} {
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique $names]
}

# Worst slack of every port but the clocks', one line a port. A port's own
# slack is that of the worst path through it, so it holds its delays only.
proc port_slacks {} {
  set clocks [clock_ports]
  set lines {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clocks} {
      continue
    }
    set values {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {abs($slack) > 1e6} {
        lappend values none
      } else {
        lappend values [format %.4f $slack]
      }
    }
    lappend lines "$name $values"
  }
  return [lsort $lines]
}

proc read_slacks {file} {
  set channel [open $file]
  set found {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set found [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $found
}

# A port delay on a mean-arrival variable, as a number.
proc resolved {file number line arrivals} {
  if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command variable rest]
      || ![dict exists $arrivals $variable]} {
    return ""
  }
  if {![regexp {^(.*)-(max|min)\s+(-?[0-9.]+)(\s.*)$} $rest -> before side budget after]} {
    fail "$file:$number: a port delay on the mean arrival needs -max or -min with a number: $line"
  }
  lassign [dict get $arrivals $variable] clock early late
  set arrival [expr {$side eq "max" ? $late : $early}]
  set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
  return "$indent$command -clock $clock $before-$side [format %.4f $delay]$after"
}

# Sign-off reads the front end's late views alone and derates them down to
# the early edge. The hand-off gives early and late views, so its early
# derate is scaled by the ratio of the views' code edges to keep the codes
# launching at sign-off's 0.90 ns. The late and check derates apply to the
# late view as in sign-off and are copied as they stand. Without them a
# consumer would time the front end's paths kinder than sign-off did.
set code_edges {early 1.0 late 4.5}

set frontend_head {
  ""
  "# front end"
  "# Read each corner's early view (readout_frontend_CORNER_early.lib) with"
  "# read_liberty -min and its late view with -max. These derates keep"
  "# sign-off's margins on the views, so the codes launch at 0.90 and 4.95 ns"
  "# and the select pins are checked at 2.2 ns setup and 0.33 ns hold."
}

# a sign-off derate line on u_frontend as written for the hand-off
proc frontend_derate {file number line} {
  if {![regexp {^(\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|cell_check)\s+)([0-9.]+)(\s+\[get_cells u_frontend\]\s*)$} \
          $line -> before side kind value after]} {
    fail "$file:$number: cannot carry this front-end derate into the hand-off: $line"
  }
  if {$side ne "early" || $kind ne "cell_delay"} {
    return $line
  }
  set value [expr {$value * [dict get $::code_edges late] / [dict get $::code_edges early]}]
  return "$before[format %.2f $value]$after"
}

# the sources in order, with the helper's and the front end's lines replaced
proc written_text {sources corner arrivals notes header} {
  set frontend 0
  set early 0
  set lines [list {*}$header \
    "#" \
    "# Port delays are the budgets of the sources counted from the mean register" \
    "# arrival, which the sign-off helper takes from a reference register:" \
    {*}$notes \
    "# An input delay is the budget plus that arrival and an output delay the" \
    "# budget less it, late for -max and early for -min."]
  foreach file $sources {
    lappend lines "" "# $file"
    set channel [open $file]
    set text [string trimright [read $channel]]
    close $channel
    set number 0
    foreach line [split $text \n] {
      incr number
      if {[regexp {^\s*source\s+/opt/signoff/sdc.tcl\s*$} $line]} {
        continue
      }
      if {[regexp {^(\s*)set\s+\w+\s+\[at_mean_arrival\s+\S+\]\s*$} $line -> indent]} {
        lappend lines "${indent}# delays on the mean arrival resolved at $corner (see the head of this file)"
        continue
      }
      if {[regexp {^\s*set_timing_derate\s.*\[get_cells u_frontend\]\s*$} $line]} {
        if {!$frontend} {
          while {[llength $lines] && [string match "#*" [string trimleft [lindex $lines end]]]} {
            set lines [lrange $lines 0 end-1]
          }
          lappend lines {*}$::frontend_head
          set frontend 1
        }
        lappend lines [frontend_derate $file $number $line]
        if {[regexp {\s-early\s+-cell_delay\s} $line]} {
          set early 1
        }
        continue
      }
      set port_delay [resolved $file $number $line $arrivals]
      if {$port_delay ne ""} {
        lappend lines $port_delay
        continue
      }
      if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $line]} {
        fail "$file:$number: cannot resolve $line"
      }
      dict for {variable -} $arrivals {
        if {[regexp "\\$\\x7b?$variable\\M" $line]} {
          fail "$file:$number: cannot resolve the use of \$$variable in $line"
        }
      }
      # A driver on every input gets the clock port apart, so that a timing
      # view can be written without it, as the partition's constraints allow.
      if {[regexp {^(\s*)(set_driving_cell\s.*)\[all_inputs\](.*)$} $line -> indent command tail]} {
        lappend lines "$indent${command}\[all_inputs -no_clocks\]$tail" \
          "${indent}if {!\[info exists ::timing_view\] || !\$::timing_view} {" \
          "$indent  ${command}\[get_ports {[clock_ports]}\]$tail" \
          "$indent}"
        continue
      }
      lappend lines $line
    }
  }
  if {!$frontend && [sta::find_instance u_frontend] ne "NULL"} {
    fail "no derate on u_frontend in [join $sources {, }] to replace"
  }
  if {$frontend && !$early} {
    fail "no early cell delay derate on u_frontend in [join $sources {, }], so the early view's edge has nothing to match"
  }
  return [join $lines \n]
}

# sign-off's constraints resolved to numbers, and the port slacks under them
proc resolve {sources corner spef result slacks} {
  set ::clock_tree_built 1
  foreach file $sources {
    read_global $file
  }

  # each mean-arrival variable with the register that the helper names for
  # its clock in this session
  set references {}
  foreach file $sources {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {- variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $text] {
      set words [at_mean_arrival $clock]
      if {[lsearch -exact $words -reference_pin] < 0} {
        fail "at_mean_arrival $clock gives no reference pin ($words); is the tree built?"
      }
      dict set references $variable [list $clock [lindex $words end]]
    }
  }
  if {![dict size $references]} {
    fail "no at_mean_arrival in [join $sources {, }]"
  }

  # The SDC's arrival queries keep each net's reduced model, so the
  # parasitics are read again, as sign-off does, before any timing is taken.
  read_spef $spef
  analysis

  # A reference pin moves a port delay by the pin's late arrival for -max and
  # its early arrival for -min, with no pessimism removal against the other
  # end of the path.
  set arrivals {}
  set notes {}
  dict for {variable reference} $references {
    lassign $reference clock pin
    set reached [llength [get_property $pin clocks]]
    if {$reached != 1} {
      fail "[get_full_name $pin] is reached by $reached clocks"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals $variable [list $clock $early $late]
    lappend notes "# [get_full_name $pin] ($clock), the register nearest the mean clock arrival," \
      "# is reached [format %.4f $early] ns early and [format %.4f $late] ns late at $corner."
  }

  set ports [port_slacks]
  file mkdir [file dirname $slacks]
  set channel [open $slacks w]
  puts $channel [join $ports \n]
  close $channel

  # The hand-off compares the list on the first line with sign-off's
  # configuration, so its wording must stay as it is.
  set header [list "# generated by flow/handoff_sdc.tcl from [join $sources {, }] at $corner" \
    "# on [require_env SOURCE] and $spef, for the hand-off; do not edit"]
  set channel [open $result.new w]
  puts $channel [written_text $sources $corner $arrivals $notes $header]
  close $channel
  file rename -force $result.new $result
  puts "wrote $result: [dict size $arrivals] mean-arrival references, [llength $ports] port slacks kept in $slacks"
}

# a written file must give the same port slacks as sign-off's constraints
proc check {sources result slacks} {
  read_global $result
  if {[info commands ::at_mean_arrival] ne ""} {
    fail "$result reads the sign-off helper"
  }
  analysis
  set expected [read_slacks $slacks]
  set found {}
  foreach line [port_slacks] {
    dict set found [lindex $line 0] [lrange $line 1 end]
  }
  if {[lsort [dict keys $expected]] ne [lsort [dict keys $found]]} {
    fail "$result times other ports than $slacks"
  }
  set differ {}
  dict for {port values} $expected {
    foreach want $values have [dict get $found $port] side {max min} {
      if {$want eq $have} {
        continue
      }
      if {"none" in [list $want $have] || abs($want - $have) > 0.0005} {
        lappend differ "$port $side $want against $have"
      }
    }
  }
  if {[llength $differ]} {
    puts [join [lrange $differ 0 19] \n]
    fail "[llength $differ] port slacks of $result differ from those under [join $sources {, }]"
  }
  puts "check: [dict size $found] ports, every slack within 0.5 ps of that under [join $sources {, }]"
}

set corner [require_env CORNER]
read_libraries [list $corner]
read_db [require_env SOURCE]
set spef [require_env SPEF]
read_spef $spef

if {[info exists ::env(CHECK)] && $::env(CHECK) eq "1"} {
  check [require_env SDC] [require_env RESULT] [require_env SLACKS]
} else {
  resolve [require_env SDC] $corner $spef [require_env RESULT] [require_env SLACKS]
}
