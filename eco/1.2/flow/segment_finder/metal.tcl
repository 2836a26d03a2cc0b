source flow/common/load.tcl

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set results $::env(STAGE_DIR)

# QUERIES
proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal: $pattern matches [llength $found] cells"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc kind {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}

# A net and every net that buffers repeat from it.
proc buffered {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [kind $inst] in {buf clkbuf}} {
                set out [output_net $inst]
                if {$out ne "NULL" && $out ni $nets} {
                    lappend nets $out
                }
            }
        }
    }
    return $nets
}

# The loads of a net of the given kind whose signal inputs are exactly one net of each group.
proc gates_of {nets kind groups} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [kind $inst] ne $kind || $inst in $found} {
                continue
            }
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
                    lappend inputs [$pin getNet]
                }
            }
            if {[llength $inputs] != [llength $groups]} {
                continue
            }
            set matched 1
            foreach group $groups {
                set hits 0
                foreach input $inputs {
                    if {$input in $group} {
                        incr hits
                    }
                }
                if {$hits != 1} {
                    set matched 0
                }
            }
            if {$matched} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc one {list what} {
    if {[llength $list] != 1} {
        error "metal: $what matches [llength $list] cells"
    }
    return [lindex $list 0]
}

proc pin_on {inst nets} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] in $nets} {
            return $iterm
        }
    }
    error "metal: [$inst getName] has no input on [[lindex $nets 0] getName]"
}

proc port_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[llength [$net getITerms]] != 1 || [kind $driver] ne "buf"} {
        error "metal: $port is not driven by a buffer alone"
    }
    return $driver
}

set access_qmin [buffered [[[register {u_ahb_slave.access_qmin$*}] findITerm Q] getNet]]
set access_write [buffered [[[register {u_ahb_slave.access_write$*}] findITerm Q] getNet]]
set stop [buffered [[[register {u_ahb_slave.stop$*}] findITerm Q] getNet]]
set acknowledge_sync [buffered [[[register {u_ahb_slave.u_acknowledge_sync.q$*}] findITerm Q] getNet]]
set read_okay [buffered [[[register {u_ahb_slave.read_okay$*}] findITerm Q] getNet]]
set read_id [buffered [[[register {u_ahb_slave.read_id$*}] findITerm Q] getNet]]
set read_value_0 [[[register {u_ahb_slave.read_value\[0\]$*}] findITerm Q] getNet]
set read_value_1 [[[register {u_ahb_slave.read_value\[1\]$*}] findITerm Q] getNet]

# REFUSAL OF QMIN WRITES
# Release 1.1's ECO computes the refusal of a QMIN write as its own term, access_qmin & access_write
# & !(stop & acknowledge_sync), by a nand2 and an a21oi, and the a21oi's output reaches the response
# and control registers only through that term. Its loads move to a spare tie net, so the term is 0.
# The a21oi stays in place with its output open and its inputs on their nets, and the nand2 keeps
# its other load, the QMIN register's write enable.
set qmin_write [one [gates_of $access_qmin nand2 [list $access_qmin $access_write]] "the QMIN write nand2"]
set refusal_gate [one [gates_of [list [output_net $qmin_write]] a21oi \
    [list $stop $acknowledge_sync [list [output_net $qmin_write]]]] "the QMIN refusal a21oi"]
set refusal [output_net $refusal_gate]
set refusal_loads {}
foreach iterm [$refusal getITerms] {
    if {[$iterm isInputSignal]} {
        lappend refusal_loads $iterm
    }
}
if {![llength $refusal_loads]} {
    error "metal: the QMIN refusal term [$refusal getName] has no load"
}

# The tie nearest to the loads, among the spare clusters' ties.
set box [[[lindex $refusal_loads 0] getInst] getBBox]
set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
set tie {}
foreach inst [$block getInsts] {
    if {![string match spare_*_conb_* [$inst getName]]} {
        continue
    }
    set tie_box [$inst getBBox]
    set reach [expr {abs(([$tie_box xMin] + [$tie_box xMax]) / 2 - $load_x) + abs(([$tie_box yMin] + [$tie_box yMax]) / 2 - $load_y)}]
    if {$tie eq {} || $reach < [lindex $tie 1]} {
        set tie [list $inst $reach]
    }
}
set tie_net [[[lindex $tie 0] findITerm LO] getNet]

foreach iterm $refusal_loads {
    $iterm disconnect
    $iterm connect $tie_net
    puts "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$refusal getName] to [$tie_net getName]"
}

# ID REVISION
# The ID's low half goes from 1 to 2, so read_id leaves bit 0 and joins bit 1. Bit 0 is an a21o
# (read_okay & read_value[0] | read_id) and bit 1 an and2 (read_okay & read_value[1]) beside it, so
# the two gates swap their read_value inputs and their port buffers. No spare gate is needed.
set bit_0_buffer [port_buffer {ahb_hrdata[0]}]
set bit_1_buffer [port_buffer {ahb_hrdata[1]}]
set bit_0_gate [one [gates_of [list $read_value_0] a21o [list $read_okay [list $read_value_0] $read_id]] "the bit 0 a21o"]
set bit_1_gate [one [gates_of [list $read_value_1] and2 [list $read_okay [list $read_value_1]]] "the bit 1 and2"]
if {[output_net $bit_0_gate] ne [[$bit_0_buffer findITerm A] getNet] || [output_net $bit_1_gate] ne [[$bit_1_buffer findITerm A] getNet]} {
    error "metal: the read data gates of bits 0 and 1 do not drive their port buffers"
}

set bit_0_value [pin_on $bit_0_gate [list $read_value_0]]
set bit_1_value [pin_on $bit_1_gate [list $read_value_1]]
$bit_0_value disconnect
$bit_1_value disconnect
$bit_0_value connect $read_value_1
$bit_1_value connect $read_value_0

set bit_0_out [output_net $bit_0_gate]
set bit_1_out [output_net $bit_1_gate]
[$bit_0_buffer findITerm A] disconnect
[$bit_1_buffer findITerm A] disconnect
[$bit_0_buffer findITerm A] connect $bit_1_out
[$bit_1_buffer findITerm A] connect $bit_0_out
puts "metal: [$bit_0_gate getName] now drives [$bit_1_buffer getName] with [$read_value_1 getName],\
    [$bit_1_gate getName] drives [$bit_0_buffer getName] with [$read_value_0 getName]"

# UNROUTED
# Every net whose pins changed loses its wires. The routing session puts the new ones in.
set touched [list $refusal $tie_net $read_value_0 $read_value_1 $bit_0_out $bit_1_out]
set names {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
}
set file [open $results/touched.txt w]
puts $file [join $names "\n"]
close $file

set report [open $results/metal.txt w]
puts $report "refusal term: [$refusal getName] of [$refusal_gate getName] ([kind $refusal_gate]), left unloaded"
puts $report "tie: [[lindex $tie 0] getName] ([$tie_net getName]), [format %.1f [expr {[lindex $tie 1] / $units}]] um from the load"
puts $report "bit 0: [$bit_0_gate getName] ([kind $bit_0_gate]) and bit 1: [$bit_1_gate getName] ([kind $bit_1_gate]), swapped"
puts $report "nets: [join $names {, }]"
close $report

write_def $results/patched.def
write_verilog $results/patched.v
