# Hawarden-EBC top, release 1.0
include = "signoff/ebc_top.level.toml"

[vars]
views = "build/top_flow/views"
partition = "build/part_flow"
partition_report = "build/signoff/ebc_partition/report.json"

[files]
synth = "build/top_flow/1_synth.v"
odb = "build/top_flow/6_final.odb"
gds = "build/top_flow/6_final.gds"
