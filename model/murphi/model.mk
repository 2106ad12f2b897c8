MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_CHECK := $(MURPHI_DIR)/check.sh $(MURPHI_BUILD)

# The model checker comes from Debian's package of that name.
.PHONY: model model-tools
model-tools:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur >/dev/null; }

# Every run is expected to pass or to stop with the message given.
model: model-tools
	@status=0; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/protocol.m protocol pass || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/protocol.m protocol_map_late "no lane watches for a header that has passed" FAULT=1 || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/protocol.m protocol_no_watch "no lane watches for a header that has passed" FAULT=2 || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/protocol.m protocol_overtake "fetch read a bank entry not yet written" FAULT=3 || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/protocol.m protocol_stale_hint "fetch read a directory entry of another block" FAULT=4 || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/protocol.m protocol_three_blocks "row factored before the block ahead of it ended" BLOCKS=3 || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/protocol.m protocol_one_ahead pass BLOCKS=3 ONE_AHEAD=true || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/scheduler.m scheduler pass || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/scheduler.m scheduler_capture_early "pivot words merged out of order" CAPTURE_AFTER=false || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/scheduler.m scheduler_check_in_order pass EARLY_CHECK=false CAPTURE_AFTER=false || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/scheduler.m scheduler_watch_late "no pivot watches for a header that has passed" WATCH_DELAY=1 || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/crossbar.m crossbar pass || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/crossbar.m crossbar_older_owner "credit counted by another fetch" HUB_RULE=1 || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/crossbar.m crossbar_no_wait "two fetch words for one lane" HUB_RULE=2 || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/crossbar.m crossbar_early_second "deadlock" EARLY_SECOND=true || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/crossbar.m crossbar_capture_draining "pivot words merged out of order" CAPTURE_DRAINING=true || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/grant.m grant pass || status=1; \
	$(MURPHI_CHECK) $(MURPHI_DIR)/grant.m grant_at_start "deadlock" REQUEST_AT_START=true || status=1; \
	exit $$status
