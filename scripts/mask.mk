# MASK LIST
# The layers whose shapes a metal-only fix changes against release 1.1's
# ECO'd GDS. Both files are inputs only, so a missing one fails here rather
# than starting a build.
MASK_BEFORE  ?= $(ECO_DIR)/$(TOP)_eco.gds
MASK_AFTER   ?= build/fix1/$(TOP)_fix1.gds
MASK_OUT     ?= build/fix1/mask_list.txt
MASK_THREADS  = 4
MASK_PYTHON  ?= $(or $(PYTHON_EXE),python3)
MASK_KIT      = $(PLATFORM_DIR)/KLayout

# The GDS merge writes the DEF's placement blockages, which the kit leaves
# unnumbered, on the first free layer number.
MASK_LAYERS = 31/0=PLACEMENT_BLK

mask_command = $(MASK_PYTHON) scripts/mask_list.py --top $(TOP) --kit $(MASK_KIT) --threads $(MASK_THREADS)

# $(call mask_list,BEFORE,AFTER,OUT)
mask_list = $(mask_command) $(addprefix --layer ,$(MASK_LAYERS)) $(1) $(2) --out $(3)

.PHONY: mask-list mask-list-bad-input

mask-list:
	$(call mask_list,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_OUT))

# BAD INPUTS
# Two copies of the ECO'd GDS: one spare cell moved a site east, which must
# fail on its base layers, and an M2 wire with its V1 added over a RAM macro,
# where neither layer has shapes, which must pass and list those two layers
# alone. A missing file, a missing top cell and the blockage layer left
# unnamed must fail before any comparison.
MASK_BAD_DIR     = build/fix1/mask_bad
MASK_BAD_DEF    ?= $(ECO_DIR)/$(TOP)_eco.def
MASK_BAD_CELL    = spare_n00_xor2
MASK_BAD_SHAPES  = 20/0:185.000,40.000,186.000,40.018 21/0:185.000,40.000,185.018,40.018
MASK_BAD_LAYERS  = 20/0 21/0
mask_edit = $(MASK_PYTHON) tests/cases/mask_list/edit_gds.py $(MASK_BEFORE) --top $(TOP)

# $(call mask_must_fail,LABEL,PATTERN,COMMAND)
define mask_must_fail
if $(3) > $(MASK_BAD_DIR)/$(1).log 2>&1; then \
  echo "$(1): passed, but must fail"; failed=$$((failed + 1)); \
elif grep -qE '^FAIL: $(2)' $(MASK_BAD_DIR)/$(1).log; then \
  echo "$(1): fails, $$(grep '^FAIL' $(MASK_BAD_DIR)/$(1).log | head -1)"; \
else \
  echo "$(1): fails, but not on '$(2)': $$(grep -E 'FAIL|ERROR|Error' $(MASK_BAD_DIR)/$(1).log | head -1)"; \
  failed=$$((failed + 1)); \
fi;
endef

mask-list-bad-input:
	@mkdir -p $(MASK_BAD_DIR); failed=0; \
	$(mask_edit) --out $(MASK_BAD_DIR)/moved_cell.gds --move $(MASK_BAD_CELL) --def $(MASK_BAD_DEF) \
	  --lef $(LAYOUT_LEFS) > $(MASK_BAD_DIR)/moved_cell.edit.log 2>&1 \
	  || { cat $(MASK_BAD_DIR)/moved_cell.edit.log; exit 1; }; \
	$(mask_edit) --out $(MASK_BAD_DIR)/metal_only.gds $(addprefix --add ,$(MASK_BAD_SHAPES)) \
	  > $(MASK_BAD_DIR)/metal_only.edit.log 2>&1 || { cat $(MASK_BAD_DIR)/metal_only.edit.log; exit 1; }; \
	$(call mask_must_fail,moved_cell,base layers changed,\
	  $(call mask_list,$(MASK_BEFORE),$(MASK_BAD_DIR)/moved_cell.gds,$(MASK_BAD_DIR)/moved_cell.txt)) \
	$(call mask_must_fail,missing_file,cannot read,\
	  $(call mask_list,$(MASK_BEFORE),$(MASK_BAD_DIR)/missing.gds,$(MASK_BAD_DIR)/missing_file.txt)) \
	$(call mask_must_fail,missing_top,.* has no top cell,\
	  $(call mask_list,$(MASK_BEFORE),$(MASK_BEFORE),$(MASK_BAD_DIR)/missing_top.txt) --top $(TOP)_missing) \
	$(call mask_must_fail,unnamed_layer,layers not in the .*layer map,\
	  $(mask_command) $(MASK_BEFORE) $(MASK_BEFORE) --out $(MASK_BAD_DIR)/unnamed_layer.txt) \
	log=$(MASK_BAD_DIR)/metal_only.log; \
	if $(call mask_list,$(MASK_BEFORE),$(MASK_BAD_DIR)/metal_only.gds,$(MASK_BAD_DIR)/metal_only.txt) > $$log 2>&1; then \
	  layers="$$(grep -E '^[0-9]+/[0-9]+ ' $$log | cut -d' ' -f1 | xargs)"; \
	  if [ "$$layers" = "$(MASK_BAD_LAYERS)" ]; then \
	    echo "metal_only: passes, lists $$layers alone, $$(tail -1 $$log)"; \
	  else \
	    echo "metal_only: passes, but lists '$$layers' in place of '$(MASK_BAD_LAYERS)'"; failed=$$((failed + 1)); \
	  fi; \
	else \
	  echo "metal_only: fails, but must pass: $$(grep '^FAIL' $$log | head -1)"; failed=$$((failed + 1)); \
	fi; \
	[ $$failed -eq 0 ]
