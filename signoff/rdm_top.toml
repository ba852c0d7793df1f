# rdm_top at the standard grade: the specification's limits are in the first included file, the
# chip grid's power sources in the second, the settings shared with the other grade in the third
include = ["signoff/rdm_top.limits.toml", "signoff/rdm_top_power.toml", "signoff/rdm_top_layout.toml"]

# The partition's whole sign-off run at the same grade, which the top's levels and decks read
[vars]
part_signoff = "build/signoff/rdm_part"
top = "build/top"

[[mode]]
name = "func"
sdc = ["constraints/rdm_top_func.sdc"]
vars = { RDM_GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm_top_shift.sdc"]
vars = { RDM_GRADE = "standard" }
