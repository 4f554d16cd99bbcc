# wab_top scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# Replace each flop by the scan flop of its drive and flavor
# Both have QN alone, so the function stays and every chain inverts at each flop.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
        if {[string match DFF* $master_name]} {
            error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] $name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
