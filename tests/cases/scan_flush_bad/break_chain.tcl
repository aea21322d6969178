# ==============================================================================
# break_chain.tcl    Loop one register of chain 3 onto itself
# ==============================================================================

# Walks chain 3 from its scan input pad, through any repair buffers, to its
# 600th register, and feeds that register's scan input from its own output.
# The chain then returns a constant instead of the pattern.
set block [ord::get_db_block]

proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]] ||
                [string match sg13g2_dlygate* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return ""
}

set net [[[$block findInst u_pad_scan_in3] findITerm p2c] getNet]
for {set position 1} {$position <= 600} {incr position} {
    set scan_input [next_scan_input $net]
    if {$scan_input eq ""} {
        utl::error FLW 990 "Chain 3 ends before register $position"
    }
    set flop [$scan_input getInst]
    set net [[$flop findITerm Q] getNet]
}

$scan_input disconnect
$scan_input connect $net
utl::info FLW 991 "Chain 3 broken at [$flop getName]"
