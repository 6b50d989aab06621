# STAGE DEF
read_db $::env(STAGE).odb
write_def $::env(FLOW_BUILD)/$::env(STAGE).def
