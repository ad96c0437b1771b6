# ============================================================================
# read_corner.tcl : Liberty of one corner for sessions outside ORFS
# ============================================================================

# FLOW_CORNER is slow, typical or fast; MACRO_LIBS lists the SRAM views.
set corner_code [dict get {slow SS typical TT fast FF} $::env(FLOW_CORNER)]
foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_${stamp}
    }
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
