# ==========================================================================
# blackbox.mk: lane PHY and PLL views, PLL keep-out check
# ==========================================================================

BLACKBOX_VIEWS  ?= $(BUILD)/views/blackbox
KEEPOUT_TOP_LEF ?= $(BUILD)/views/dcss.lef
KEEPOUT_CONFIG  ?= flow/dcss/config.mk

.PHONY: blackbox-views check-keepout check-keepout-fail

# LEF of both black boxes, Liberty of each corner
blackbox-views:
	python3 scripts/blackbox_views.py --out $(BLACKBOX_VIEWS) --kit-lib $(PLATFORM_DIR)/lib \
	  --config $(KEEPOUT_CONFIG)

# PLL against the top's abstract, which 'make views' writes
check-keepout: blackbox-views
	python3 scripts/check_keepout.py --top-lef $(KEEPOUT_TOP_LEF) --pll-lef $(BLACKBOX_VIEWS)/lane_pll.lef \
	  --config $(KEEPOUT_CONFIG) | tee $(BLACKBOX_VIEWS)/check_keepout.txt; test $${PIPESTATUS[0]} -eq 0

# The check must fail on the PLL moved one site west, off the die edge and
# out of the keep-out.
check-keepout-fail: check-keepout
	! python3 scripts/check_keepout.py --top-lef $(KEEPOUT_TOP_LEF) --pll-lef $(BLACKBOX_VIEWS)/lane_pll.lef \
	  --config $(KEEPOUT_CONFIG) --move -0.48 0 > $(BLACKBOX_VIEWS)/check_keepout_moved.txt
	grep -q '^FAIL  PLL outline' $(BLACKBOX_VIEWS)/check_keepout_moved.txt
	grep -A4 '^FAIL' $(BLACKBOX_VIEWS)/check_keepout_moved.txt
