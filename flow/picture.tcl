# Layout picture

read_db $::env(BUILD_DIR)/gme_stitch.odb
write_def $::env(BUILD_DIR)/gme_stitch.def
puts "picture: wrote $::env(BUILD_DIR)/gme_stitch.def"
