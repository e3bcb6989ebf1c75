read_db $::env(BUILD_DIR)/6_final.odb
save_image -width 800 $::env(BUILD_DIR)/guillemot.png
