# =============================================================================
# rdc_check.tcl
# Reset-domain crossings of synthesized tile netlists
# =============================================================================
# Usage: tclsh rdc_check.tcl CROSSINGS.tsv NAME=NETLIST.blif[:PREFIX] ...

set reset_ports {rst_array_n rst_bus_n rst_cfg_n}
array set own_reset {clk_array rst_array_n clk_bus rst_bus_n clk_cfg rst_cfg_n}

# Generic gates of a synthesized netlist, by input pins. Every gate drives Y.
array set gate_inputs {
  $_BUF_    {A}     $_NOT_   {A}
  $_AND_    {A B}   $_NAND_  {A B}   $_OR_    {A B}   $_NOR_   {A B}
  $_XOR_    {A B}   $_XNOR_  {A B}   $_ANDNOT_ {A B}  $_ORNOT_ {A B}
  $_MUX_    {A B S} $_NMUX_  {A B S}
  $_AOI3_   {A B C} $_OAI3_  {A B C} $_AOI4_  {A B C D} $_OAI4_ {A B C D}
}

proc stop {message} {
  puts "rdc_check: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

proc find {net} {
  global alias
  while {[info exists alias($net)]} {
    set net $alias($net)
  }
  return $net
}

proc join_nets {a b} {
  global alias
  set a [find $a]
  set b [find $b]
  if {$a ne $b} {
    set alias($a) $b
  }
}

# Flip-flop cell types: clock pin, data-side pins and asynchronous set and
# reset pins. A synchronous reset counts as data.
proc flop_pins {type} {
  switch -regexp -- $type {
    {^\$_DFF_[NP]_$}                 { return {C {D} {}} }
    {^\$_DFF_[NP][NP][01]_$}         { return {C {D} {R}} }
    {^\$_DFFE_[NP][NP]_$}            { return {C {D E} {}} }
    {^\$_DFFE_[NP][NP][01][NP]_$}    { return {C {D E} {R}} }
    {^\$_SDFF_[NP][NP][01]_$}        { return {C {D R} {}} }
    {^\$_SDFFC?E_[NP][NP][01][NP]_$} { return {C {D E R} {}} }
    {^\$_DFFSR_[NP][NP][NP]_$}       { return {C {D} {S R}} }
    {^\$_DFFSRE_[NP][NP][NP][NP]_$}  { return {C {D E} {S R}} }
  }
  return ""
}

proc read_netlist {label path} {
  global cells alias gate_inputs net_names

  if {[catch {open $path} channel]} {
    stop "$label: cannot read $path"
  }
  set text [read $channel]
  close $channel
  set text [string map [list "\\\n" " "] $text]

  array unset cells
  array unset alias
  array unset net_names
  array set ports {}
  set model ""
  set top ""
  set lines {}
  set current ""
  set number 0

  # Models, pins and cell names
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      .model {
        set model [lindex $words 1]
        if {$top eq ""} {
          set top $model
        }
        set ports($model,in) {}
        set ports($model,out) {}
      }
      .inputs {
        lappend ports($model,in) {*}[lrange $words 1 end]
      }
      .outputs {
        lappend ports($model,out) {*}[lrange $words 1 end]
      }
      .blackbox {
        set ports($model,box) 1
      }
      .end {
        set ports($model,end) 1
        set model ""
      }
      .names {
        if {$model ne $top} {
          stop "$label: line $number: .names outside the top model"
        }
        if {[lindex $words 1] ni {$true $false $undef}} {
          stop "$label: line $number: logic table in a netlist of gates ($line)"
        }
      }
      1 {
      }
      .conn {
        if {[llength $words] != 3} {
          stop "$label: line $number: bad .conn ($line)"
        }
        lappend lines [list conn {*}[lrange $words 1 2]]
      }
      .subckt {
        if {$model ne $top} {
          stop "$label: line $number: .subckt outside the top model"
        }
        set pins {}
        foreach word [lrange $words 2 end] {
          if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} {
            stop "$label: line $number: bad pin $word"
          }
          dict set pins $pin $net
        }
        set current [llength $lines]
        lappend lines [list cell [lindex $words 1] $pins ""]
      }
      .cname {
        if {$current eq ""} {
          stop "$label: line $number: .cname without a cell"
        }
        lset lines $current 3 [lindex $words 1]
        set current ""
      }
      default {
        stop "$label: line $number: unknown statement ($line)"
      }
    }
  }
  if {$top eq ""} {
    stop "$label: no model in $path"
  }
  if {![info exists ports($top,end)]} {
    stop "$label: model $top has no .end"
  }

  foreach entry $lines {
    if {[lindex $entry 0] eq "conn"} {
      join_nets [lindex $entry 1] [lindex $entry 2]
    }
  }

  # Cells, with every pin on its joined net
  set count 0
  foreach entry $lines {
    if {[lindex $entry 0] ne "cell"} {
      continue
    }
    lassign $entry - type pins name
    set joined {}
    dict for {pin net} $pins {
      dict set joined $pin [find $net]
    }
    if {[info exists gate_inputs($type)]} {
      set kind gate
    } elseif {[flop_pins $type] ne ""} {
      set kind flop
    } elseif {[info exists ports($type,box)]} {
      set kind box
    } else {
      stop "$label: unsupported cell type $type"
    }
    set output ""
    if {$kind eq "flop"} {
      set output [dict get $pins Q]
    }
    set cells($count) [list $kind $type $joined $name $output]
    incr count
  }

  # Every name of a net, for a register whose own output name is internal
  foreach entry $lines {
    if {[lindex $entry 0] eq "cell"} {
      dict for {pin net} [lindex $entry 2] {
        lappend net_names([find $net]) $net
      }
    } else {
      foreach net [lrange $entry 1 2] {
        lappend net_names([find $net]) $net
      }
    }
  }

  set inputs {}
  foreach port $ports($top,in) {
    lappend inputs [find $port]
    lappend net_names([find $port]) $port
  }
  return [list $top $inputs [array get ports]]
}

# A register is named by its output as the netlist writes it, which is the
# register's own name in its module, with the bit index taken off
proc register_name {net prefix written} {
  global net_names
  set best $written
  if {[string index $best 0] eq "\$"} {
    foreach name [lsort -unique $net_names($net)] {
      if {[string index $name 0] ne "\$"} {
        set best $name
        break
      }
    }
  }
  if {$prefix ne "" && [string first $prefix $best] == 0} {
    set best [string range $best [string length $prefix] end]
  }
  regsub {\[[0-9]+\]$} $best "" best
  return $best
}

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

# Clock ports behind a net, through gates and through the clock pin of a
# flop whose output is used as a clock (the divider)
proc clock_ports {net} {
  global driver cells clock_memo clock_port_set
  if {[info exists clock_memo($net)]} {
    return $clock_memo($net)
  }
  set clock_memo($net) {}
  set found {}
  if {[info exists clock_port_set($net)]} {
    set found [list $net]
  } elseif {[info exists driver($net)]} {
    lassign $cells($driver($net)) kind type pins
    switch -- $kind {
      gate {
        dict for {pin source} $pins {
          if {$pin ne "Y"} {
            lappend found {*}[clock_ports $source]
          }
        }
      }
      flop {
        lappend found {*}[clock_ports [dict get $pins [lindex [flop_pins $type] 0]]]
      }
    }
  }
  set clock_memo($net) [lsort -unique $found]
  return $clock_memo($net)
}

# Reset ports that can assert a net used as an asynchronous set or reset:
# through gates, and through flops to the resets that clear those flops
proc net_resets {net} {
  global driver cells reset_memo reset_port_set
  if {[info exists reset_memo($net)]} {
    return $reset_memo($net)
  }
  set reset_memo($net) {}
  set found {}
  if {[info exists reset_port_set($net)]} {
    set found [list $net]
  } elseif {[info exists driver($net)]} {
    lassign $cells($driver($net)) kind type pins
    switch -- $kind {
      gate {
        dict for {pin source} $pins {
          if {$pin ne "Y"} {
            lappend found {*}[net_resets $source]
          }
        }
      }
      flop {
        lappend found {*}[flop_resets $driver($net)]
      }
    }
  }
  set reset_memo($net) [lsort -unique $found]
  return $reset_memo($net)
}

proc flop_resets {id} {
  global cells
  lassign $cells($id) kind type pins
  set found {}
  foreach pin [lindex [flop_pins $type] 2] {
    lappend found {*}[net_resets [dict get $pins $pin]]
  }
  return [lsort -unique $found]
}

proc analyse {label path prefix} {
  global cells driver clock_memo reset_memo clock_port_set reset_port_set
  global reset_ports own_reset gate_inputs

  lassign [read_netlist $label $path] top inputs port_list
  array set ports $port_list
  array unset driver
  array unset clock_memo
  array unset reset_memo
  array unset clock_port_set
  array unset reset_port_set

  foreach port {clk_array clk_bus clk_cfg} {
    if {[lsearch -exact $inputs [find $port]] < 0} {
      stop "$label: no input port $port"
    }
    set clock_port_set([find $port]) $port
  }
  foreach port $reset_ports {
    if {[lsearch -exact $inputs [find $port]] < 0} {
      stop "$label: no input port $port"
    }
    set reset_port_set([find $port]) $port
  }

  # Drivers
  foreach id [array names cells] {
    lassign $cells($id) kind type pins
    switch -- $kind {
      gate { set outputs [list Y] }
      flop { set outputs [list Q] }
      box  {
        set outputs {}
        dict for {pin net} $pins {
          if {$pin in $ports($type,out)} {
            lappend outputs $pin
          }
        }
      }
    }
    foreach pin $outputs {
      if {![dict exists $pins $pin]} {
        continue
      }
      set net [dict get $pins $pin]
      if {[info exists driver($net)]} {
        stop "$label: net $net has two drivers"
      }
      set driver($net) $id
    }
  }

  # A net read with no driver would hide whatever drove it
  foreach id [array names cells] {
    lassign $cells($id) kind type pins
    dict for {pin net} $pins {
      if {[info exists driver($net)] || $net in $inputs || $net in {$true $false $undef}} {
        continue
      }
      if {$kind eq "gate" && $pin eq "Y"} {
        continue
      }
      if {$kind eq "flop" && $pin eq "Q"} {
        continue
      }
      if {$kind eq "box" && $pin in $ports($type,out)} {
        continue
      }
      stop "$label: net $net is read with no driver"
    }
  }

  # Endpoints: every flop, and every input pin of a black box, its clock
  # too. A black box keeps its state through every reset, so a reset of its
  # own domain that clears a register behind one of its inputs is a crossing
  # too, and so is one that can cut its clock short.
  set endpoints {}
  set flops 0
  set boxes 0
  foreach id [lsort -integer [array names cells]] {
    lassign $cells($id) kind type pins name
    if {$kind eq "flop"} {
      lassign [flop_pins $type] clock data
      set register [register_name [dict get $pins Q] $prefix [lindex $cells($id) 4]]
      set sources {}
      foreach pin $data {
        lappend sources [dict get $pins $pin]
      }
      lappend endpoints [list $register [dict get $pins $clock] $sources [flop_resets $id] 0]
      incr flops
    } elseif {$kind eq "box"} {
      if {![dict exists $pins clk]} {
        stop "$label: black box $name of type $type has no clk pin"
      }
      if {$prefix ne "" && [string first $prefix $name] == 0} {
        set name [string range $name [string length $prefix] end]
      }
      dict for {pin net} $pins {
        if {$pin ni $ports($type,out)} {
          regsub {\[[0-9]+\]$} $pin "" port
          lappend endpoints [list $name/$port [dict get $pins clk] [list $net] {} 1]
        }
      }
      incr boxes
    }
  }
  if {$flops == 0} {
    stop "$label: no flops in $path"
  }
  if {$boxes == 0} {
    stop "$label: no black boxes in $path"
  }

  # Registers behind each net, in gate order. A register is kept only if
  # some reset clears it.
  array set reached {}
  array set source_resets {}
  foreach id [array names cells] {
    lassign $cells($id) kind type pins
    if {$kind eq "flop"} {
      set resets [flop_resets $id]
      if {[llength $resets] > 0} {
        set name [register_name [dict get $pins Q] $prefix [lindex $cells($id) 4]]
        set reached([dict get $pins Q]) [list $name]
        lappend source_resets($name) {*}$resets
      }
    }
  }
  set waiting {}
  array set pending {}
  array set users {}
  foreach id [array names cells] {
    lassign $cells($id) kind type pins
    if {$kind ne "gate"} {
      continue
    }
    set count 0
    foreach pin $gate_inputs($type) {
      set net [dict get $pins $pin]
      if {[info exists driver($net)] && [lindex $cells($driver($net)) 0] eq "gate"} {
        incr count
        lappend users($net) $id
      }
    }
    set pending($id) $count
    if {$count == 0} {
      lappend waiting $id
    }
  }
  set done 0
  while {[llength $waiting] > 0} {
    set id [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    lassign $cells($id) kind type pins
    set found {}
    foreach pin $gate_inputs($type) {
      set net [dict get $pins $pin]
      if {[info exists reached($net)]} {
        lappend found {*}$reached($net)
      }
    }
    set out [dict get $pins Y]
    if {[llength $found] > 0} {
      set reached($out) [lsort -unique $found]
    }
    incr done
    if {[info exists users($out)]} {
      foreach user $users($out) {
        if {[incr pending($user) -1] == 0} {
          lappend waiting $user
        }
      }
    }
  }
  set gates 0
  foreach id [array names pending] {
    incr gates
  }
  if {$done != $gates} {
    stop "$label: combinational loop, [expr {$gates - $done}] gates not ordered"
  }

  # Crossings
  set crossings {}
  foreach endpoint $endpoints {
    lassign $endpoint register clock sources resets every_reset
    set clocks [clock_ports $clock]
    if {[llength $clocks] != 1} {
      stop "$label: $register is clocked from [expr {[llength $clocks] ? [join $clocks {, }] : {no clock port}}]"
    }
    set domain $clock_port_set([lindex $clocks 0])
    set own $own_reset($domain)
    foreach net $sources {
      if {![info exists reached($net)]} {
        continue
      }
      foreach source $reached($net) {
        foreach reset [lsort -unique $source_resets($source)] {
          set port $reset_port_set($reset)
          if {$reset ni $resets && ($every_reset || $port ne $own)} {
            lappend crossings [list $register $source $port $domain]
          }
        }
      }
    }
  }
  puts "$label: $top, $flops flops, $boxes black boxes"
  return [lsort -unique $crossings]
}

# -----------------------------------------------------------------------------
# Allowed crossings
# -----------------------------------------------------------------------------

proc read_list {path} {
  global reset_ports
  if {[catch {open $path} channel]} {
    stop "cannot read $path"
  }
  set rows {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      stop "$path line $number: [llength $fields] fields, expected 5"
    }
    lassign $fields destination source reset scheme reason
    if {$reset ni $reset_ports} {
      stop "$path line $number: unknown reset $reset"
    }
    foreach field [list $destination $source $scheme $reason] {
      if {[string trim $field] eq ""} {
        stop "$path line $number: empty field"
      }
    }
    lappend rows [list $number $destination $source $reset $scheme]
  }
  close $channel
  if {[llength $rows] == 0} {
    stop "$path: no rows"
  }
  return $rows
}

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

if {[llength $argv] < 2} {
  stop "usage: rdc_check.tcl CROSSINGS.tsv NAME=NETLIST.blif\[:PREFIX\] ..."
}
set rows [read_list [lindex $argv 0]]
array set used {}
set unlisted 0

foreach spec [lrange $argv 1 end] {
  if {![regexp {^([^=]+)=([^:]+)(?::(.*))?$} $spec -> label path prefix]} {
    stop "bad netlist argument $spec"
  }
  foreach crossing [analyse $label $path $prefix] {
    lassign $crossing register source reset domain
    set match ""
    foreach row $rows {
      lassign $row number destination pattern row_reset scheme
      if {$reset eq $row_reset && [string match $destination $register] && [string match $pattern $source]} {
        set match $row
        break
      }
    }
    if {$match eq ""} {
      puts [format "  UNLISTED  %-40s <- %-40s %s (%s)" $register $source $reset $domain]
      incr unlisted
    } else {
      lassign $match number - - - scheme
      set used($number) 1
      puts [format "  listed    %-40s <- %-40s %s, %s" $register $source $reset $scheme]
    }
  }
}

set stale 0
foreach row $rows {
  lassign $row number destination pattern reset
  if {![info exists used($number)]} {
    puts "  row $number matches no crossing: $destination <- $pattern $reset"
    incr stale
  }
}

puts "rdc_check: $unlisted unlisted crossings, $stale rows that match none"
exit [expr {$unlisted > 0 || $stale > 0}]
