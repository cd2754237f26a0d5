FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# SPEED GRADE
# Both levels are built and checked at the 1.2 GHz grade's period. The
# constraints read it from CLOCK_PERIOD_PS, and each sign-off configuration
# sets it for its own grade.
CLOCK_PERIOD_PS := 833.3
export CLOCK_PERIOD_PS

include tools/tools.mk
include $(wildcard flow/*.mk)
