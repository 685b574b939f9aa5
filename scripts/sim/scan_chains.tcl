# Scan chains of a routed database

set odb $::env(CHAINS_ODB)
set table $::env(CHAINS_TABLE)
set chains $::env(CHAINS_COUNT)
read_db $odb
set block [ord::get_db_block]
puts "chains: [$block getName] from $odb"

# Loads of a net reached through buffers and delay cells
# Each is a scan data pin of a scan flop or a scan output port.
proc chain_loads {net} {
    set loads {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend loads [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $loads
}

# Follow each chain from its scan_in port to a scan_out port
set out [open $table w]
set problems 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { error "no port scan_in\[$chain\]" }
    set net [$bterm getNet]
    set flops {}
    set end ""
    while {$end eq ""} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            puts "chains: chain $chain: after [llength $flops] flops, [llength $loads] chain loads: $loads"
            incr problems
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set end $object
        } else {
            if {[llength $flops] > 1000} { error "chain $chain does not end" }
            lappend flops [$object getName]
            set net [[$object findITerm Q] getNet]
        }
    }
    if {$end eq ""} { continue }
    if {$end ne "scan_out\[$chain\]"} {
        puts "chains: chain $chain ends at $end"
        incr problems
    }
    set line [format "%d %d %s %s %s" $chain [llength $flops] [lindex $flops 0] [lindex $flops end] $end]
    puts $out $line
    puts "chains: $line"
}
close $out

# Every scan flop is in a chain
set scan_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_sdf*]]
puts "RESULT scan_flops $scan_flops problems $problems"
