# Layout picture

source $::env(FLOW_DIR)/common.tcl
lmd_read_lefs
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
