# rdm_top at the fast grade: the specification's limits are in the first included file, the
# chip grid's power sources in the second, the settings shared with the other grade in the third
include = ["signoff/rdm_top_fast.limits.toml", "signoff/rdm_top_power.toml", "signoff/rdm_top_layout.toml"]

# The partition's whole sign-off run at the same grade, which the top's levels and decks read
[vars]
part_signoff = "build/signoff/rdm_part_fast"
top = "build/top"

[[mode]]
name = "func"
sdc = ["constraints/rdm_top_func.sdc"]
vars = { RDM_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm_top_shift.sdc"]
vars = { RDM_GRADE = "fast" }

# The workload's run, with the core clock at the fast grade's period
[power]
workload = "+test=workload +seed=1 +period_ns=0.842"
