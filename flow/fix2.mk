# 1.056 GHZ BLOCK WITH THE MISSING-BEAT RULE
# str_bank_fix2 is the function of eco/fix2.patch built anew at 947 ps on
# the kit as updated, in the frozen block's slot. It runs the grade's rules
# with its own period, spare count, build folder and sign-off configuration,
# so the outline, pins and macros are the frame's, as in the grade.
FIX2_DIR          = build/fix2/block
FIX2_PERIOD_PS    = 947
# The spare groups are the grade's, laid for its reach at 833 ps (35 um). At
# the block's own 40 um reach the south band's second group moves 7.6 um
# west off the FIFO macros, and a register beside the 31 um gap that it
# leaves had its second group 40.3 um away (runs/048). On the placement of
# the copy with the rule for entries with B = 0 they are 62 (runs/051).
FIX2_SPARE_GROUPS = 62
FIX2_SPARE_PERIOD_PS = 833
FIX2_TARGETS      = fix2-design fix2-platform fix2-place fix2-final fix2-views fix2-signoff fix2-checks ci-fix2 fix2-ci-flow \
                    fix2-equivalence fix2-early fix2-check-floorplan fix2-picture

FIX2_BLOCK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GRADE_DIR=$(FIX2_DIR) \
  GRADE_PERIOD_PS=$(FIX2_PERIOD_PS) GRADE_SYNTH_PERIOD_PS=$(FIX2_PERIOD_PS) GRADE_SPARE_GROUPS=$(FIX2_SPARE_GROUPS) \
  GRADE_SPARE_PERIOD_PS=$(FIX2_SPARE_PERIOD_PS) GRADE_TOML=signoff/$(TOP)_fix2.toml

.PHONY: $(FIX2_TARGETS)

$(FIX2_TARGETS):
	$(FIX2_BLOCK_MAKE) $(patsubst grade-design,grade-source,$(patsubst ci-fix2,ci-grade,$(subst fix2-,grade-,$@)))
