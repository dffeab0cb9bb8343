# ======================================================================
#  tools.mk
#  Command lines of synthesis, layout and equivalence tools
# ======================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck

# Versions, hashed into every stage's stamp
tool_versions = $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version

# Synthesis: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,LOG)
synthesize = echo "synthesis: $(1) -> $(4)" && LIBERTY_FILES="$(slow_liberty)" $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 \
             || { tail -20 $(5); exit 1; }

# Layout stage or check: $(call layout,SCRIPT,LOG)
layout = echo "layout: $(1) -> $(2)" && $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
         || { tail -20 $(2); exit 1; }

# Reference of the RTL for equivalence: $(call eq_reference,TOP,OUT,FILES,LOG)
eq_reference = $(GATESYN) ref --top $(1) $(foreach lib,$(slow_liberty),--lib $(lib)) \
               -o $(2) --findings $(basename $(2)).findings $(3) > $(4) 2>&1 \
               || { tail -20 $(4); exit 1; }

# Equivalence job: $(call eq_job,TOP,DIR) writes DIR/job.yaml from the template
eq_job = sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|g' \
             -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(slow_liberty),'$(lib)'))|" \
             tools/eqcheck_job.yaml.in > $(2)/job.yaml

# Equivalence run: $(call eq_run,DIR)
# The checker refuses inputs in its working folder or behind a link, so
# DIR is a real path and the inputs lie one folder below it.
eq_run = echo "equivalence: $(1)" && cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
         || { tail -20 $(1)/eqcheck.out; exit 1; }

comma := ,
space := $(subst ,, )

# Patch logic mapped onto the spare kinds alone, for delay where SDC is
# given: $(call map_to_spares,PATCH_V,DONT_USE_LIST,OUT_V,LOG,SDC)
map_to_spares = $(GATESYN) --top eco_patch $(foreach lib,$(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz,$(slow_liberty)),--lib $(lib)) \
                $$(sed 's/^/--dont-use /' $(2)) $(if $(5),--sdc $(5) --goal speed) -o $(3) $(1) > $(4) 2>&1 \
                || { tail -20 $(4); exit 1; }
