# Parasitics of the final layout by corner

source flow/kit.tcl
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

# Extract once and write each corner's SPEF
# The kit's extraction rules hold one process corner. The slow and fast SPEF scale its capacitance by 1.12 and 0.88
# in the header's unit and the typical SPEF keeps it, as the sign-off extraction does at typ_1p20V_25C.
set_kit_rc
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views/gme_extracted.spef
foreach corner {slow typ fast} {
    scale_spef $views/gme_extracted.spef $corner $views/gme_$corner.spef
    puts "views: wrote $views/gme_$corner.spef"
}
file delete $views/gme_extracted.spef
