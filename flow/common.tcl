proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# the macro inside the bank wrapper at a hierarchical path such as u_pbuf.u_bank0
proc bank {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$path.*" [plain_name $inst]]} {
            return $inst
        }
    }
    utl::error FLW 900 "no macro under $path"
}

proc microns {value} {
    expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

proc master_width {inst} {
    microns [[$inst getMaster] getWidth]
}

proc master_height {inst} {
    microns [[$inst getMaster] getHeight]
}

# scan twin of a flop master, or empty for any other cell
proc scan_twin {master} {
    if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} $master -> q drive]} {
        return sg13g2_sdfrbp${q}_$drive
    }
    return ""
}
