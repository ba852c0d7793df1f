# rdm_part at the standard grade: the specification's limits are in the first included file, the
# settings shared with the other grade in the second
include = ["signoff/rdm_part.limits.toml", "signoff/rdm_part_layout.toml"]

[[mode]]
name = "func"
sdc = ["constraints/rdm_part_func.sdc"]
vars = { RDM_GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm_part_shift.sdc"]
vars = { RDM_GRADE = "standard" }

# partition ports: half the 941 ps period each way, from and to spine registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4705]
output_ns = [0.0, 0.4705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

