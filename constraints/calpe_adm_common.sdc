# ---------------------------------------------------------------------------
# calpe_adm_common.sdc  Top-level derates
# ---------------------------------------------------------------------------

# ===========================================================================
# Derates
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# A memory with a typical view only gets twice the derate. The partition's
# own views cover every corner, so it keeps the common 5%.
foreach memory {fakeregfile_32x46 fakeram_32x46} {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late  1.10 -cell_delay $cells
    }
}

source /opt/signoff/sdc.tcl
