# Settings of the place-and-route tool (laypnr) that OpenROAD does not have. The top's layout
# scripts source this file, which the make include names in PNR_SETTINGS, after reading a database.

# laypnr's repair sharpens the edges of every net into or over a hardened block against
# crosstalk (RSZ-9972), which no sign-off limit asks for. At the top's global route that added
# 6,246 buffers and cost 18 ps of setup at SS; without it the stage added none.
set_signoff_parts -noise_cures 0
