# Core clock period of each grade, in ps. This is the one place that sets it: the functional
# constraints of both grades read it from here. DSC_GRADE names the grade; make exports it for
# synthesis and layout, and each grade's sign-off configuration sets it for its own timing.
if {![info exists ::env(DSC_GRADE)]} {
  error "DSC_GRADE is not set: name the grade, dsc (1.0 GHz) or dsc_fast (1.2 GHz)"
}
switch -- $::env(DSC_GRADE) {
  dsc { set core_period 1000 }
  dsc_fast { set core_period 833 }
  default { error "DSC_GRADE names no grade: $::env(DSC_GRADE)" }
}
