# Area recovery of the place and route tool

# Timed placement and setup repair give the slack beyond their target for area and power. The setting is
# kept in the design, so the later stages read it from the database.
set_opt_config -spend_slack 1
