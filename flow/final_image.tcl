read_db $::env(REV_DIR)/6_final.odb

# The supply straps and fill would hide the signal wires.
save_image -resolution 0.25 -display_option {Nets/Power 0} -display_option {Nets/Ground 0} \
    $::env(REV_DIR)/6_final.png
