# Scan flop swap

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# Replace every flop by its scan twin of the same drive and flavor
# SDFH has QN only, like the DFFHQN that synthesis uses, so the function stays
# and the chains invert at each flop. A flop with no twin stops the flow.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $name -> drive flavor]} {
        if {[regexp {^DFF} $name]} {
            error "scan swap: [$inst getName] is a $name, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavor]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops replaced by scan flops"
