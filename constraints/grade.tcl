# Speed grades of the block: the clock period of the functional and BIST modes,
# and the port budgets (ps). These are the only figures in which the two
# grades' constraints differ, and this file is the one place that sets them.
#
# The mode file names the grade in speed_grade (1g1 or 1g2) and whether its
# clock runs at speed (at_speed 1: func and bist) or at the tester's rate
# (at_speed 0: shift and capture). It then reads this file, which sets
# grade_period (the functional period, also the bound on the reset pin) and
# budget(GROUP). Scan capture, which depends on no grade, leaves speed_grade
# unset and gets budget(GROUP) only.
#
# 1.1 GHz: the specification's budgets in ps.
# 1.2 GHz: each budget of the at-speed modes keeps the share of the period that
# it takes at 1.1 GHz, rounded up to 0.1% (the specification's limits for the
# 1.2 GHz grade), and the figure is rounded up to 0.01 ps so that it never
# falls below the share. Scan shift keeps the 1.1 GHz budgets at either grade,
# since its clock stays at 100 MHz.

array set grade_periods {1g1 909 1g2 833}
# Budgets at 1.1 GHz (ps): input stream, output stream, step strobe, status,
# scan and BIST ports
array set grade_base_budget {stream_in 410 stream_out 455 strobe 500 status 320 test 450}
# Shares of the period at 1.2 GHz (%)
array set grade_share_1g2 {stream_in 45.2 stream_out 50.1 strobe 55.1 status 35.3 test 49.6}

if {![info exists at_speed]} {
    error "constraints/grade.tcl: the mode file sets at_speed"
}
# A mode at the tester's clock that no grade changes (scan capture) leaves
# speed_grade unset: it gets the 1.1 GHz budgets in ns and no functional period.
if {![info exists speed_grade] && !$at_speed} {
    foreach group [array names grade_base_budget] {
        set budget($group) $grade_base_budget($group)
    }
    return
}
if {![info exists speed_grade] || ![info exists grade_periods($speed_grade)]} {
    error "constraints/grade.tcl: speed_grade must be one of [array names grade_periods]"
}
set grade_period $grade_periods($speed_grade)
foreach group [array names grade_base_budget] {
    if {$speed_grade eq "1g1" || !$at_speed} {
        set budget($group) $grade_base_budget($group)
    } else {
        set budget($group) [expr {ceil($grade_share_1g2($group) * $grade_period) / 100.0}]
    }
}
