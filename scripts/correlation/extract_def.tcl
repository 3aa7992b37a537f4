# openroad: a routed DEF extracted as sign-off and the SPEF view extract it (the kit's rules at
# nominal, the LEF's cut resistances), into one nominal SPEF. Environment: EXTRACT_DEF, EXTRACT_SPEF,
# and TECH_LEF, SC_LEF, ADDITIONAL_LEFS, VIA_RESISTANCE, RCX_RULES_FILE as the layout stages get them.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(EXTRACT_DEF)
foreach {via ohms} $::env(VIA_RESISTANCE) { [[ord::get_db_tech] findLayer $via] setResistance $ohms }
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES_FILE)
write_spef $::env(EXTRACT_SPEF)
