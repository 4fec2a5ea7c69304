# R1 turned so that its pins face the south core edge, away from the
# scoring channel; check_floorplan must reject it
export MACRO_ROW_ORIENTS = R0 R0 MX R0
