# tsp layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# Draw the whole die, small enough for the documents
save_image -width 640 $::env(BUILD_DIR)/$::env(STAGE).png
