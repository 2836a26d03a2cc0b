source flow/common/load.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# The kit's scan flops have more pins than their plain twins, so each flop is built anew under its own
# name and takes over the nets of the old one. Until the chains are stitched, each scan input reads the
# flop's own output, which keeps every scan path timed and pulls on no other cell.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    $inst rename "${name}.plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SCE] connect $scan_enable
    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "$name.scan"]
    }
    [$scan findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "scan swap: $swapped flops"

global_connect

source flow/common/save.tcl
