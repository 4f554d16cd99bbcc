# Scan chain order by clock arrival

# The chains from placement follow the rows, so that one flop often shifts
# into a neighbour on a later branch of the tree and needs hold buffers. Each
# chain keeps its band of flops but now visits them from the latest clock to
# the earliest, in steps of a few ps, and from west to east within a step.
set scan_step $::env(SCAN_ORDER_STEP)
set chains 8

# Find each chain's head behind its scan_in port and input buffer
proc chain_head {block port} {
    set net [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "scan order: no chain behind $port"
}
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [chain_head $block "scan_in\[$chain\]"]
}

# Take the chains apart
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    [$inst findITerm SI] disconnect
    set pin [get_pins [$inst getName]/CLK]
    lappend flops [concat [list $inst] [center $inst] [clock_arrival $pin ff]]
}
for {set chain 0} {$chain < $chains} {incr chain} {
    [[$block findInst "scan_out_buffer_$chain"] findITerm A] disconnect
}

# Remove buffers that drove scan inputs alone
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_out_buffer* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || $output in $heads} {
            continue
        }
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
}

# Stitch each band again, latest clock first
set flops [lsort -real -decreasing -index 2 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lsort -integer -index 1 [lrange $flops $first $last]]
    set order [lsort -decreasing -command {apply {{a b} {
        expr {int(floor([lindex $a 3] / $::scan_step)) - int(floor([lindex $b 3] / $::scan_step))}
    }}} $band]
    set previous [lindex $heads $chain]
    set later 0.0
    set arrival [lindex $order 0 3]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set later [expr {max($later, [lindex $entry 3] - $arrival)}]
        set arrival [lindex $entry 3]
        set previous [[$inst findITerm QN] getNet]
    }
    [[$block findInst "scan_out_buffer_$chain"] findITerm A] connect $previous
    puts [format "scan order: chain %d has %d flops, clock %.1f to %.1f ps at FF, at most %.1f ps later from one flop to the next" \
        $chain [llength $order] [lindex $order 0 3] [lindex $order end 3] $later]
}
puts "scan order: $removed buffers removed"
