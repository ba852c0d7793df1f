# Speed grades (specification, "Speed grades"): the core clock period of each grade, in ps.
#
# Every SDC of both levels sources this file, so that the two grades read one set of constraints
# and differ only in the core period and what the SDCs derive from it (the partition's port
# budgets, the output edge limit and the crossing bound). The grade comes from the environment
# variable RDM_GRADE: each sign-off configuration sets it for its modes, and make exports it for the
# flow, which closes the layout at the fast grade. An unset or unknown grade stops the SDC.
set speed_grades {standard 941 fast 842}
if {![info exists ::env(RDM_GRADE)]} {
  error "RDM_GRADE is not set: the speed grade is one of [dict keys $speed_grades]"
}
if {![dict exists $speed_grades $::env(RDM_GRADE)]} {
  error "RDM_GRADE is '$::env(RDM_GRADE)': the speed grade is one of [dict keys $speed_grades]"
}
set speed_grade $::env(RDM_GRADE)
set core_period [dict get $speed_grades $speed_grade]
