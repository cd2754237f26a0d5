FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include $(wildcard flow/*.mk)



