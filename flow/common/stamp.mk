# Content-hash stamps

# A stage's stamp holds the SHA-256 sums of its input files and settings. The
# recipe below rewrites the stamp only when that content changes, so a stage
# is redone when its inputs change and never for a newer date alone.
#
# $(call stamp_rule,STAMP,FILES,SETTINGS,EARLIER) makes the rule for STAMP,
# which is checked on every make run once the EARLIER targets (the stages
# that write FILES) are made. The stage's own target then depends on STAMP.

FORCE_STAMP:
.PHONY: FORCE_STAMP

define stamp_rule
$(1): FORCE_STAMP | $(4)
	@mkdir -p $$(@D)
	@{ for file in $(2); do \
	     if [ -f "$$$$file" ]; then sha256sum "$$$$file"; else echo "missing $$$$file"; fi; \
	   done; printf '%s\n' '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp: $$(notdir $$@) changed"; fi
endef
