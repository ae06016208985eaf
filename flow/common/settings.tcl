# ============================================================================
# settings.tcl : libraries, wire values and cell choices
# ============================================================================

set_thread_count $::env(THREADS)

# Liberty at the slow corner, lowest threshold first
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Cells barred from repair
# The smallest cells are left out to keep pin access open. Scan flops come
# in only by the scan script, after which repair may size them, and clock
# gates only by the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* FAx1*}

# SLVT leaks about ten times as much as LVT, so repairs never pick it. A
# stage that wants it for a clock or a long wire clears the bar on the cells
# that it places.
set_dont_use *_ASAP7_75t_SL

# Flops stay in the first threshold named
foreach vt [lrange $::env(VT_TAGS) 1 end] {
    set_dont_use "DFF*_ASAP7_75t_$vt"
    set_dont_use "SDF*_ASAP7_75t_$vt"
}
