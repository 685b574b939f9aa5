# Hand-off extraction, one corner

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the routed database
if {![file readable $::env(HANDOFF_ODB)]} { error "missing input $::env(HANDOFF_ODB)" }
puts "handoff: $level $corner: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)

# Extract with the flow's rules and spread
# Each corner has a session of its own, because adjust_rc scales by the ratio
# to the factor of its previous call, which a new extraction does not reset.
# In one session, a typical corner after the slow one came out at 1/1.12 of
# nominal.
set spread [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -res_factor $spread -cc_factor $spread -gndc_factor $spread
write_spef $out/$level.$corner.spef
puts "handoff: wrote $out/$level.$corner.spef"
