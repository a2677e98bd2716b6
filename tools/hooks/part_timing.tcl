# Estimates foretell the extraction of the platform's rules.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Repairs and reports aim at the sign-off timer's reading of the block.
set_signoff_aim

# Port buffers stay through every repair; under the sign-off aim they would be taken out again.
set_opt_config -keep_port_buffers 1

# Options of every hold repair.
source [file dirname [info script]]/hold_options.tcl
