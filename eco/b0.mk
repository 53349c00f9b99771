# =============================================================================
# b0.mk : B0 stepping, patched RTL copy
# =============================================================================

B0_BUILD := $(BUILD)/b0
B0_RTL   := $(B0_BUILD)/rtl

.PHONY: b0-rtl

# The copy is rewritten only where its content changes, so that stages which
# read it by content stay up to date.
b0-rtl:
	@rm -rf $(B0_BUILD)/patching && mkdir -p $(B0_BUILD)/patching
	@cp -r rtl $(B0_BUILD)/patching/rtl
	patch -d $(B0_BUILD)/patching -p1 --quiet --no-backup-if-mismatch < eco/b0.patch
	@mkdir -p $(B0_RTL)
	@rsync -rc --delete $(B0_BUILD)/patching/rtl/ $(B0_RTL)/
	@rm -rf $(B0_BUILD)/patching
