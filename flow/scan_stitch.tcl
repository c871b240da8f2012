# Scan stitching by location: chains never mix clocks, and a synchronizer's stages stay together

# The clock port that reaches a register through clock gates, buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Whether a clock gate lies between the register and its clock port
proc gated {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The register whose D input the first stage feeds, through at most three gates
proc second_stage {first} {
    set frontier [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {$inst eq $first} continue
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { return $inst }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    error "no second stage found behind [$first getName]"
}

proc stitch_chains {chains_clk chain_hclk} {
    global sync_first_stage report_dir
    set block [ord::get_db_block]
    set domains {}
    set firsts {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root ni {clk hclk}} { error "scan: [$inst getName] is clocked from '$root'" }
        dict lappend domains $root $inst
        if {[string match $sync_first_stage [$inst getName]]} { lappend firsts $inst }
    }

    # A synchronizer's first stage shifts straight into its second stage, so a chain never ends on it.
    set partner {}
    foreach first $firsts { dict set partner $first [second_stage $first] }
    set seconds [dict values $partner]

    # Each chain ends on the ungated register of its clock nearest its scan_out pin, so the port is
    # registered at the edge and by a register that the tree clocks near the mean. Banded alone, chains
    # on clk ended on keys of the tag array, whose gated clocks put them far from the mean (run 013).
    set block [ord::get_db_block]
    set tails {}
    foreach {clock count start} [list clk $chains_clk 0 hclk 1 $chain_hclk] {
        for {set chain $start} {$chain < $start + $count} {incr chain} {
            set box [[lindex [[port_bit scan_out $chain] getBPins] 0] getBBox]
            set best ""
            set best_distance 1e12
            foreach inst [dict get $domains $clock] {
                if {$inst in $seconds || [dict exists $partner $inst] || $inst in [dict values $tails]} continue
                if {[gated [$inst findITerm CLK]]} continue
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
                if {$distance < $best_distance} { set best_distance $distance; set best $inst }
            }
            dict set tails $chain $best
        }
    }

    set chain_index 0
    set summary {}
    foreach {clock count} [list clk $chains_clk hclk 1] {
        set units {}
        foreach inst [dict get $domains $clock] {
            if {$inst in $seconds || $inst in [dict values $tails]} continue
            set unit [expr {[dict exists $partner $inst] ? [list $inst [dict get $partner $inst]] : [list $inst]}]
            lassign [[lindex $unit 0] getLocation] x y
            lappend units [list $y $x $unit]
        }
        set units [lsort -index 0 -integer $units]
        set total 0
        foreach entry $units { incr total [llength [lindex $entry 2]] }
        set start [expr {$clock eq "hclk" ? $chain_hclk : 0}]
        set position 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set target [expr {round(double($total) * ($chain + 1) / $count)}]
            set picked {}
            set done $position
            while {[llength $units] && ($done < $target || $chain == $count - 1)} {
                lappend picked [lindex $units 0]
                incr done [llength [lindex $units 0 2]]
                set units [lrange $units 1 end]
            }
            set position $done
            # Each chain owns a band of rows. It runs east along the band's upper half and back west
            # along its lower half, so both its ends lie near the scan ports on the west edge.
            set middle [lindex $picked [expr {[llength $picked] / 2}] 0]
            set outbound {}
            set inbound {}
            foreach entry $picked {
                if {[lindex $entry 0] >= $middle} { lappend outbound $entry } else { lappend inbound $entry }
            }
            set members {}
            foreach entry [concat [lsort -index 1 -integer $outbound] [lsort -index 1 -integer -decreasing $inbound]] {
                lappend members {*}[lindex $entry 2]
            }
            lappend members [dict get $tails [expr {$start + $chain}]]
            connect_chain [expr {$start + $chain}] $members
            lappend summary [list [expr {$start + $chain}] $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
        }
    }
    set handle [open $report_dir/scan_chains.rpt w]
    foreach row [lsort -integer -index 0 $summary] { puts $handle [join $row "\t"] }
    close $handle
    return $summary
}

# Bus bits are plain names when the netlist keeps its buses, escaped when it splits them.
proc port_bit {name index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "$name\[$index\]"]
    if {$bterm eq "NULL"} { set bterm [$block findBTerm "$name\\\[$index\\\]"] }
    if {$bterm eq "NULL"} { error "scan: no port $name\[$index\]" }
    return $bterm
}

proc connect_chain {index members} {
    set block [ord::get_db_block]
    set input [port_bit scan_in $index]
    set source [$input getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_$index"]
        $input connect $source
    }
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $source
        set qn [$inst findITerm QN]
        set source [$qn getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $qn connect $source
        }
    }
    # The port was tied low; it now follows the last register.
    set port [port_bit scan_out $index]
    set tied [$port getNet]
    $port disconnect
    $port connect $source

    # The old tie and any buffers that placement put after it are removed, back to the first cell
    # with another load. A buffer left behind keeps the port's net name, and the written netlist
    # then drives the port twice.
    set net $tied
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 0 || $driver eq ""} break
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}
