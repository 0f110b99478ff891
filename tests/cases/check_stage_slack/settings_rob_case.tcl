# Settings of the failing input of check_stage_slack

# Placement
set place_setup_margin 40
