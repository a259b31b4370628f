set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/fakeregfile_64x64.lef
read_lef $::env(CASES)/checks_mesh_port.lef
read_def $::env(CASES)/checks_channels.def
write_db $::env(LAYOUT_DB)
