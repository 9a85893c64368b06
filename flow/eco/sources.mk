# Release 1.1 sources: copies of the 1.0 RTL, testbench and model with the patches in eco/ applied.
# rtl/ stays as released in 1.0, so that make still rebuilds the 1.0 databases from it.

ECO := $(BUILD)/tiu_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(shell git ls-files rtl tb model 2>/dev/null)
CLEAN_DIRS += $(ECO)

ECO_SOURCES_STAMP := $(call stamp,$(ECO)/stamps/sources,$(ECO_COPIED) $(ECO_PATCHES),$(ECO_PATCHES))

ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TOP_RTL := $(filter-out $(ECO_SRC)/rtl/macros/%,$(ECO_RTL_FILES))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_SOURCES_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@
