read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(CASES)/checks_feed_port.lef
read_def $::env(CASES)/checks_feed.def
write_db $::env(FEED_DB)
