# ----------------------------------------------------------------------
# checks_scan_swap.awk  Chain order with two flops swapped
# ----------------------------------------------------------------------

# Swaps the names of the first two neighbouring flops of chain 0 from
# place 10 onwards, so that the order no longer matches the netlist

function release() {
    if (held != "")
        print held
    held = ""
}

!done && $1 == "0" && $4 == "flop" && $2 + 0 >= 10 {
    if (held != "" && $2 + 0 == held_place + 1) {
        print $1, held_place, $3, $4, $5
        print $1, $2, held_name, $4, held_clock
        held = ""
        done = 1
        next
    }
    release()
    held = $0
    held_place = $2 + 0
    held_name = $3
    held_clock = $5
    next
}

{
    release()
    print
}

END {
    release()
}
