# Hawarden-EBC top, release 2.0 build

[vars]
views = "build/top_flow/views"
partition = "build/part_flow"
partition_report = "release/ebc_partition/2.1/report_release.json"

[files]
synth = "build/top_flow/1_synth.v"
odb = "build/top_flow/6_final.odb"
gds = "build/top_flow/6_final.gds"
