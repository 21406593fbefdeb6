# Floorplan and scan target check

source flow/common/setup.tcl
set def_file $::env(CHECK_DEF)
puts "check: reading $def_file"
read_libraries
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Print a result line and count failures
proc result {name ok detail} {
    puts [format "check: %-14s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} { return [expr {$value / double($::dbu)}] }

# Ports of a list of patterns
proc ports_of {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend found $bterm; break }
        }
    }
    return $found
}

# Utilization of cells, taps and macros over the core
lassign [utilization] core_area used percent
set low [expr {100 * $target_utilization - 1}]
set high [expr {100 * $target_utilization + $utilization_growth}]
result utilization [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of %.0f um2, allowed %.0f to %.0f" $percent $core_area $low $high]

# Keep-out: no cell in it, and placement and routing blockages over it
set keepout_ok 1
set keepout_detail "none in this level"
if {[llength $keepouts]} {
    set inside {}
    foreach box $keepouts {
        lassign [lmap v $box { expr {round($v * $dbu)} }] x1 y1 x2 y2
        foreach inst [$block getInsts] {
            set b [$inst getBBox]
            if {[$b xMax] > $x1 && [$b xMin] < $x2 && [$b yMax] > $y1 && [$b yMin] < $y2} {
                lappend inside [$inst getName]
            }
        }
        set blocked 0
        foreach blockage [$block getBlockages] {
            set b [$blockage getBBox]
            if {[$b xMin] <= $x1 && [$b xMax] >= $x2 && [$b yMin] <= $y1 && [$b yMax] >= $y2} { set blocked 1 }
        }
        set routed {}
        foreach obstruction [$block getObstructions] {
            set b [$obstruction getBBox]
            if {[$b xMin] <= $x1 && [$b xMax] >= $x2 && [$b yMin] <= $y1 && [$b yMax] >= $y2} {
                lappend routed [[$b getTechLayer] getName]
            }
        }
        set missing {}
        foreach layer $keepout_layers {
            if {$layer ni $routed} { lappend missing $layer }
        }
        if {[llength $inside] || !$blocked || [llength $missing]} { set keepout_ok 0 }
        set keepout_detail "[llength $inside] cells inside, placement blockage $blocked, routing blockage missing on {$missing}"
    }
}
result keep-out $keepout_ok $keepout_detail

# Pin sides: lane ports on the outer edge, spine ports in the middle of the inner edge
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return $box }
    }
    return ""
}
set outer_bad {}
foreach bterm [ports_of $lane_ports] {
    set box [pin_box $bterm]
    if {$box eq "" || [$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ni $pin_layers} {
        lappend outer_bad [$bterm getName]
    }
}
set span_begin [expr {[$die xMin] + [$die dx] * (1 - $spine_span) / 2}]
set span_end [expr {[$die xMax] - [$die dx] * (1 - $spine_span) / 2}]
set inner_bad {}
foreach bterm [ports_of $spine_ports] {
    set box [pin_box $bterm]
    if {$box eq "" || [$box yMin] != [$die yMin] || [$box xMin] < $span_begin || [$box xMax] > $span_end
        || [[$box getTechLayer] getName] ni $pin_layers} {
        lappend inner_bad [$bterm getName]
    }
}
result lane-pins [expr {![llength $outer_bad]}] \
    "[llength [ports_of $lane_ports]] on the outer edge, misplaced: [lrange $outer_bad 0 4]"
result spine-pins [expr {![llength $inner_bad]}] \
    "[llength [ports_of $spine_ports]] in the middle of the inner edge, misplaced: [lrange $inner_bad 0 4]"
set other {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$bterm ni [ports_of [concat $lane_ports $spine_ports]]} { lappend other [$bterm getName] }
}
result port-sides [expr {![llength $other]}] "ports on no side: [lrange $other 0 4]"

# Macros: one row on the inner edge, pins facing across shared channels
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set macro_faults {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] != [$core yMin]} { lappend macro_faults "[$macro getName] off the inner edge" }
    if {[$macro getOrient] ni {R0 MY}} { lappend macro_faults "[$macro getName] turned [$macro getOrient]" }
    if {![string match *FIXED* [$macro getPlacementStatus]] && ![string match *FIRM* [$macro getPlacementStatus]]} {
        lappend macro_faults "[$macro getName] not fixed"
    }
}
set directory [lsearch -all -inline -exact [lmap m $macros { [$m getMaster] getName }] $directory_master]
if {[llength $directory] != 1 || [[[lindex $macros end] getMaster] getName] ne $directory_master
    && [[[lindex $macros 0] getMaster] getName] ne $directory_master} {
    lappend macro_faults "directory macro not at an end of the row"
}
set channel_low [expr {round(($macro_channel - 0.5) * $dbu)}]
set channel_high [expr {round(($macro_channel + 0.5) * $dbu)}]
for {set i 0} {$i < [llength $macros]} {incr i} {
    set macro [lindex $macros $i]
    set box [$macro getBBox]
    # Pins sit on the left edge in R0 and on the right edge when mirrored
    if {[$macro getOrient] eq "R0"} {
        set neighbour [lindex $macros $i-1]
        set gap [expr {$neighbour eq "" ? -1 : [$box xMin] - [[$neighbour getBBox] xMax]}]
    } else {
        set neighbour [lindex $macros $i+1]
        set gap [expr {$neighbour eq "" ? -1 : [[$neighbour getBBox] xMin] - [$box xMax]}]
    }
    if {$gap < $channel_low || $gap > $channel_high} {
        lappend macro_faults "[$macro getName] pins face no [format %.1f $macro_channel] um channel"
    }
}
for {set i 1} {$i < [llength $macros]} {incr i} {
    if {[[[lindex $macros $i] getBBox] xMin] < [[[lindex $macros $i-1] getBBox] xMax]} {
        lappend macro_faults "[[lindex $macros $i] getName] overlaps its neighbour"
    }
}
result macros [expr {![llength $macro_faults]}] "[llength $macros] in the row; [join [lrange $macro_faults 0 3] {; }]"

# Scan: every register is a scan flop whose enable comes from the scan enable port
# Repair buffers the enable with buffers and inverter pairs, so the trace counts inversions.
set enable_nets {}
proc enable_inversions {net} {
    if {[dict exists $::enable_nets $net]} { return [dict get $::enable_nets $net] }
    set found -1
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $::scan_enable_port} { set found 0 }
    }
    foreach iterm [$net getITerms] {
        if {$found >= 0 || ![$iterm isOutputSignal]} continue
        set name [[[$iterm getInst] getMaster] getName]
        set input [[$iterm getInst] findITerm A]
        if {![regexp {^(BUF|INV)x} $name -> kind] || $input eq "NULL" || [$input getNet] eq "NULL"} continue
        set upstream [enable_inversions [$input getNet]]
        if {$upstream >= 0} { set found [expr {($upstream + ($kind eq "INV")) % 2}] }
    }
    dict set ::enable_nets $net $found
    return $found
}
set plain {}
set unenabled {}
set scan_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master]} continue
    if {[lsearch -glob $scan_exempt [$inst getName]] >= 0} continue
    if {![string match SDF* [$master getName]]} {
        lappend plain [$inst getName]
        continue
    }
    incr scan_count
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [enable_inversions $enable] != 0} { lappend unenabled [$inst getName] }
}
result scan-flops [expr {![llength $plain]}] "$scan_count scan flops, plain: [lrange $plain 0 4]"
result scan-enable [expr {![llength $unenabled]}] "not on $scan_enable_port: [lrange $unenabled 0 4]"

# Routing layers: settings, pins and any wires stay at or below the level's top layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set limits_file signoff/$level.limits.toml
set limit_layer ""
if {[file exists $limits_file]} {
    set channel [open $limits_file]
    regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} [read $channel] -> limit_layer
    close $channel
}
set layer_faults {}
if {$limit_layer ne $top_routing_layer} { lappend layer_faults "flow top layer $top_routing_layer, limit {$limit_layer}" }
if {[[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel] > $top_level} {
    lappend layer_faults "signal layers $signal_layers"
}
foreach bterm [$block getBTerms] {
    set box [pin_box $bterm]
    if {$box ne "" && [[$box getTechLayer] getRoutingLevel] > $top_level} { lappend layer_faults "pin [$bterm getName]" }
}
set channel [open $def_file]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END)\M} $line -> word]} { set section $word }
    if {$section ne "NETS"} continue
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)} $line] {
        set routing [$tech findLayer $layer]
        if {$routing ne "NULL" && [$routing getRoutingLevel] > $top_level} { lappend layer_faults "wire on $layer" }
    }
}
close $channel
result layers [expr {![llength $layer_faults]}] "top $top_routing_layer; [join [lrange $layer_faults 0 3] {; }]"

if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all checks passed"
