results = $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base
reports = $(BUILD)/$(1)/reports/$(PLATFORM)/$(1)/base
stamps = $(BUILD)/$(1)/stamps

# STAGES
# A stage runs again only when the hash of its inputs differs from the one in
# its stamp: the flow variables that it reads, the files that they name, and
# the stamp of the stage before it. Dates play no part.
# Arguments: level, stage, previous stage (or none), command, further inputs.
# The variables file is shared by the main and the back-end Makefile, so it
# is written and read under a lock.
define stage
@mkdir -p $(call stamps,$(1))
@key=$$(flock $(call stamps,$(1))/.lock sh -c '$(call orfs,$(1)) vars >/dev/null && \
  python3 flow/stage_key.py $(BUILD)/$(1)/objects/$(PLATFORM)/$(1)/base/vars.sh $(2) \
  $(if $(3),$(call stamps,$(1))/$(3),-) $(5)') && \
stamp=$(call stamps,$(1))/$(2) && \
if [ "$$(cat $$stamp 2>/dev/null)" = "$$key" ]; then \
  echo "$(1) $(2): inputs unchanged"; \
else \
  rm -f $$stamp && $(4) && echo $$key > $$stamp; \
fi
endef
