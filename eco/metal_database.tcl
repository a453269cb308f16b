# Database of the spliced DEF, the start of the final stage
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(METAL_ROUTED)
write_db $::env(METAL_OUT)
