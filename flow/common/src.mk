# Sources of the design as built: the frozen RTL and benches with every patch
# in eco/ applied in name order to a copy

SRC_BUILD := build/src
SRC_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: src

src: $(SRC_BUILD)/patched.txt

$(call content_hash,$(SRC_BUILD),patched.txt,$(wildcard rtl/*.v) $(wildcard tb/*.sv) $(SRC_PATCHES))
$(SRC_BUILD)/patched.txt:
	rm -rf $(SRC_BUILD)/rtl $(SRC_BUILD)/tb
	mkdir -p $(SRC_BUILD)
	cp -r rtl tb $(SRC_BUILD)/
	for patch in $(SRC_PATCHES); do patch -p1 -d $(SRC_BUILD) --no-backup-if-mismatch < $$patch > /dev/null || exit 1; done
	cd $(SRC_BUILD) && sha256sum rtl/*.v tb/*.sv > patched.txt

# Every patched file comes with the copy
$(SRC_BUILD)/rtl/%.v: | $(SRC_BUILD)/patched.txt
	test -f $@

$(SRC_BUILD)/tb/%.sv: | $(SRC_BUILD)/patched.txt
	test -f $@
