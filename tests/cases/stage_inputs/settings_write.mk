# Parse-time write of a settings file
# The way of backend.mk before the stages hashed their settings: each parse of the makefiles, for any
# target, writes the routing settings into the stamps folder.
STAGE_INPUTS_ROUTE_FILE := $(FLOW_STAMPS)/route.settings
$(shell mkdir -p $(FLOW_STAMPS) && echo '$(ROUTE_SETTINGS)' | cmp -s - $(STAGE_INPUTS_ROUTE_FILE) || \
  echo '$(ROUTE_SETTINGS)' > $(STAGE_INPUTS_ROUTE_FILE))
