# rdm_part at the fast grade: the specification's limits are in the first included file, the
# settings shared with the other grade in the second
include = ["signoff/rdm_part_fast.limits.toml", "signoff/rdm_part_layout.toml"]

[[mode]]
name = "func"
sdc = ["constraints/rdm_part_func.sdc"]
vars = { RDM_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/rdm_part_shift.sdc"]
vars = { RDM_GRADE = "fast" }

# partition ports: half the 842 ps period each way, from and to spine registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10


# The workload's run, with the core clock at the fast grade's period
[power]
workload = "+test=workload +seed=1 +period_ns=0.842"
