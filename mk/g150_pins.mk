# ==========================================================================
# g150_pins.mk: pins of the 150 MHz grade against release 2.1
# ==========================================================================

.PHONY: g150-pins g150-pins-fail

G150_PINS_DIR   ?= $(BUILD)/g150_pins
G150_PINS_NOTES ?= doc/integration.rst

# Release 2.1's slot is release 2.0's.
G150_PINS_SLOT_OLD ?= $(BUILD)/slot_r2/results/slot.lef
G150_PINS_SLOT_NEW ?= $(BUILD)/slot_150/results/slot.lef
G150_PINS_TOP_OLD  ?= $(BUILD)/views_r21/dcss.lef
G150_PINS_TOP_NEW  ?= $(BUILD)/views_g150/dcss.lef

# ==========================================================================
# Check
# ==========================================================================

g150-pins:
	mkdir -p $(G150_PINS_DIR)
	python3 scripts/pin_check.py compare --notes $(G150_PINS_NOTES) \
	  --level slot $(G150_PINS_SLOT_OLD) $(G150_PINS_SLOT_NEW) \
	  --level dcss $(G150_PINS_TOP_OLD) $(G150_PINS_TOP_NEW) \
	  | tee $(G150_PINS_DIR)/pins.txt; test $${PIPESTATUS[0]} -eq 0

# ==========================================================================
# Check seen to fail
# ==========================================================================
# The check must fail on release 2.1's slot with in_i[0] moved one Metal2
# track (0.48 um) east and report that pin alone, must pass the same copy
# when a table lists the pin, and must pass the unspoiled pair. A missing
# table and an empty abstract must stop it.

G150_PINS_MOVED := in_i[0]

g150-pins-fail:
	mkdir -p $(G150_PINS_DIR)
	python3 scripts/pin_check.py move $(G150_PINS_SLOT_OLD) $(G150_PINS_DIR)/slot_moved.lef '$(G150_PINS_MOVED)' 0.48 0
	python3 scripts/pin_check.py compare --notes $(G150_PINS_NOTES) \
	  --level slot $(G150_PINS_SLOT_OLD) $(G150_PINS_DIR)/slot_moved.lef > $(G150_PINS_DIR)/moved.txt; \
	  status=$$?; cat $(G150_PINS_DIR)/moved.txt; echo "pin moved: exit $$status"; test $$status -eq 1 && \
	  test "$$(grep -c '^FAIL' $(G150_PINS_DIR)/moved.txt)" -eq 1 && \
	  grep -qF 'FAIL  slot $(G150_PINS_MOVED): moved by 0.48 0 um' $(G150_PINS_DIR)/moved.txt
	printf '%s\n' 'Pins moved in the 150 MHz grade' '===============================' '' \
	  '=====  ========  ===========' 'Level  Pin       Reason' '=====  ========  ===========' \
	  'slot   $(G150_PINS_MOVED)   moved track' '=====  ========  ===========' > $(G150_PINS_DIR)/notes_listed.rst
	python3 scripts/pin_check.py compare --notes $(G150_PINS_DIR)/notes_listed.rst \
	  --level slot $(G150_PINS_SLOT_OLD) $(G150_PINS_DIR)/slot_moved.lef; \
	  status=$$?; echo "pin moved and listed: exit $$status"; test $$status -eq 0
	python3 scripts/pin_check.py compare --notes $(G150_PINS_NOTES) \
	  --level slot $(G150_PINS_SLOT_OLD) $(G150_PINS_SLOT_OLD); \
	  status=$$?; echo "unspoiled pair: exit $$status"; test $$status -eq 0
	printf '%s\n' 'Notes' '=====' > $(G150_PINS_DIR)/notes_none.rst
	python3 scripts/pin_check.py compare --notes $(G150_PINS_DIR)/notes_none.rst \
	  --level slot $(G150_PINS_SLOT_OLD) $(G150_PINS_SLOT_OLD); \
	  status=$$?; echo "no table: exit $$status"; test $$status -eq 2
	: > $(G150_PINS_DIR)/empty.lef
	python3 scripts/pin_check.py compare --notes $(G150_PINS_NOTES) \
	  --level slot $(G150_PINS_SLOT_OLD) $(G150_PINS_DIR)/empty.lef; \
	  status=$$?; echo "empty abstract: exit $$status"; test $$status -eq 2
