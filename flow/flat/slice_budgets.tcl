# Slice port budgets of one mode, as the slice SDC sets them (sta)

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "slice_budgets: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "slice_budgets: no file $path"
  }
  return $path
}

set mode [setting FLAT_MODE]
set out_file [setting FLAT_BUDGETS]
set netlist [need_file [setting FLAT_SLICE_NETLIST]]
set sdc [need_file [setting FLAT_SLICE_SDC]]
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
if {$mode ni {func shift}} {
  error "slice_budgets: no mode '$mode' (func or shift)"
}

# libraries
# The SDC finds its reference register through the clock gates, so the
# sequential views lose the gates' SE condition as in flat timing. Each
# mode writes its copies to a folder of its own, since the modes' sessions
# run side by side.
suppress_msg 1212
set lib_copies [file dirname $out_file]/libs_$mode
file mkdir $lib_copies
foreach flavour {L R SL} {
  foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    set lib [need_file $lib_dir/asap7sc7p5t_${family}_${flavour}VT_SS_nldm_$date$suffix]
    if {$family eq "SEQ"} {
      set source [open $lib]
      set text [read $source]
      close $source
      if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
        error "slice_budgets: no clock gate condition found in $lib"
      }
      set lib $lib_copies/[file tail $lib]
      set target [open $lib w]
      puts -nonewline $target $text
      close $target
    }
    read_liberty $lib
  }
}
read_liberty [need_file $lib_dir/fakeram_256x128.lib]

read_verilog $netlist
if {![link_design prc_slice]} {
  error "slice_budgets: prc_slice does not link"
}

# budget recorder
# Each port delay command is read as it is given, a later one replacing an
# earlier one for the same side, as without -add_delay.
set budgets [dict create]

proc record_budget {words} {
  set sides {}
  set value ""
  set objects ""
  set count [llength $words]
  for {set index 0} {$index < $count} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -max { lappend sides max }
      -min { lappend sides min }
      -clock - -reference_pin { incr index }
      -rise - -fall - -clock_fall - -add_delay - -network_latency_included - -source_latency_included {}
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } elseif {$index == $count - 1} {
          set objects $word
        } else {
          error "slice_budgets: port delay argument '$word' not understood"
        }
      }
    }
  }
  if {$value eq "" || ![llength $objects]} {
    error "slice_budgets: port delay without a value or ports: $words"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  if {[regexp {^_[0-9a-f]+_p_Port$} [lindex $objects 0]]} {
    set ports $objects
  } else {
    set ports [get_ports $objects]
  }
  foreach port $ports {
    foreach side $sides {
      dict set ::budgets [get_full_name $port] $side $value
    }
  }
}

foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [format {
    record_budget $args
    sdc_%s {*}$args
  } $command]
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc

# one line a port: name, direction, maximum, minimum (ps)
set stream [open $out_file.part w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $budgets $name]} {
    continue
  }
  foreach side {max min} {
    if {![dict exists $budgets $name $side]} {
      error "slice_budgets: $name has no $side delay"
    }
  }
  puts $stream [join [list $name [get_property $port direction] \
    [dict get $budgets $name max] [dict get $budgets $name min]] \t]
}
close $stream
file rename -force $out_file.part $out_file
