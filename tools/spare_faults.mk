# ==============================================================================
# spare_faults.mk : own checks against a spoiled spare list
# ==============================================================================

# A check given the spare list with one functional flop added must fail and
# name that flop, and one given no list must fail for the missing list
# (1: database, 2: its spare list, 3: stem of the files written, 4: check
# command, run with JDE_SPARES set, 5: text of the check's failure lines).
define spare_list_faults
cd $(JDE_ROOT) && JDE_ODB=$(1) JDE_SPARES=$(2) JDE_BAD_SPARES=$(3)_functional.txt \
    laypnr -exit tests/cases/spare_list_functional.tcl > $(3)_list.log 2>&1 || { tail -20 $(3)_list.log; exit 1; }
cd $(JDE_ROOT) && export JDE_SPARES=$(3)_functional.txt; $(4) > $(3)_functional.log 2>&1; \
    status=$$?; flop=$$(tail -n 1 $(3)_functional.txt | cut -d ' ' -f 1); \
    grep -F '$(5)' $(3)_functional.log || tail -20 $(3)_functional.log; \
    [ $$status -ne 0 ] && grep -F '$(5)' $(3)_functional.log | grep -qF -- "$$flop" \
    && echo "spare list: the check failed the list with $$flop added, as it must"
cd $(JDE_ROOT) && rm -f $(3)_missing.txt && export JDE_SPARES=$(3)_missing.txt; $(4) > $(3)_missing.log 2>&1; \
    status=$$?; grep -F '$(5)' $(3)_missing.log || tail -20 $(3)_missing.log; \
    [ $$status -ne 0 ] && grep -F '$(5)' $(3)_missing.log | grep -qF 'no readable spare list' \
    && echo "spare list: the check failed without a list, as it must"
endef
