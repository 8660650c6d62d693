# Stage outputs rebuilt by the content of their inputs

# Each stage output depends on a stamp, LEVEL/.hash/OUTPUT.sha, which lists the
# sha256 of every input and the values of the recipe's variables. The stamp is
# worked out again on every run and rewritten only when it differs, so a file
# that was touched but not changed reruns nothing. The stamp's recipe carries
# a +, so that make -n also works out the stamps and names what would rerun.
HASH_STAMPS :=

.PHONY: hash-force hash-seed

# Stamp of a stage: level folder, outputs in that folder
hash_stamp = $(1)/.hash/$(firstword $(2)).sha

# Inputs are named relative to the checkout, so that the stamp does not
# depend on where the checkout is.
hash_list = sha256sum $(patsubst $(CURDIR)/%,%,$(1)) \
  $(if $(2),&& printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'))

# Write a stamp if it differs: stamp, first output, inputs, variable names
# Under make -n the stamp is only compared, so that a dry run changes nothing.
# The new stamp is written under the shell's process number first, so that
# two makes side by side that weigh the same stamp do not share a file.
hash_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
hash_verb = $(if $(hash_dry_run),would rerun,reruns)

define hash_update
mkdir -p $(dir $(1)) && { $(call hash_list,$(3),$(4)); } > $(1).new.$$$$ || exit 1; \
if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; exit 0; fi; \
if test -f $(1); then echo "$(2) $(hash_verb), changed:"; diff $(1) $(1).new.$$$$ | sed -n 's/^> /  /p'; \
elif test -e $(2); then echo "$(2) $(hash_verb), it has no stamp"; fi; \
$(if $(hash_dry_run),rm $(1).new.$$$$,mv $(1).new.$$$$ $(1))
endef

# A stage: level folder, outputs in that folder, inputs, names of the
# recipe's variables. Inputs are order-only, so that make builds them first
# but never compares their dates.
define content_rule
$(addprefix $(1)/,$(2)): $(call hash_stamp,$(1),$(2))
$(call hash_stamp,$(1),$(2)): hash-force | $(3)
	+@$$(call hash_update,$$@,$(1)/$(firstword $(2)),$(3),$(4))
HASH_STAMPS += $(call hash_stamp,$(1),$(2))
HASH_OUTPUTS.$(call hash_stamp,$(1),$(2)) := $(addprefix $(1)/,$(2))
HASH_INPUTS.$(call hash_stamp,$(1),$(2)) := $(3)
HASH_VARIABLES.$(call hash_stamp,$(1),$(2)) := $(4)
endef

content_hash = $(eval $(call content_rule,$(1),$(2),$(3),$(4)))

hash-force:

# Adopt a build made before the stamps
# Every stage whose outputs all exist gets a stamp of its inputs as they are
# now, dated to its oldest output, so that no stage reruns. Stages not built
# yet are left without one.
define hash_seed
if ls $(HASH_OUTPUTS.$(1)) > /dev/null 2>&1; then \
  mkdir -p $(dir $(1)) \
  && { $(call hash_list,$(HASH_INPUTS.$(1)),$(HASH_VARIABLES.$(1))); } > $(1) \
  && touch -r "$$(ls -dtr $(HASH_OUTPUTS.$(1)) | head -n 1)" $(1) \
  && echo "seeded $(1)" || { rm -f $(1); echo "not seeded, an input is missing: $(1)"; status=1; }; \
  else echo "not built yet: $(firstword $(HASH_OUTPUTS.$(1)))"; fi;
endef

hash-seed:
	@status=0; $(foreach stamp,$(HASH_STAMPS),$(call hash_seed,$(stamp))) exit $$status
