# sign-off scales the extracted capacitance by corner, so each corner reads a
# copy of the extraction with its own capacitance unit
set ::capacitance_scale {slow 1.12 fast 0.88}

proc read_corner_spefs {spef} {
    dict for {corner scale} $::capacitance_scale {
        set copy "[file rootname $spef]_$corner.spef"
        exec sed -e "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $spef > $copy
        read_spef -corner $corner $copy
    }
}
