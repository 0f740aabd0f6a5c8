# The router prices the power of the virus run's port trace in the placement
# and repairs of this session. The setting ends with the session, so every
# stage's session sources this file.
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)
set_opt_config -area_per_power $::env(POWER_TEST_PRICE) -spend_slack 1
