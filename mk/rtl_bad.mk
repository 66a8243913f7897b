# PLANTED RTL FAULTS AGAINST THE CLEAN RUN
# $(call rtl_bad_runs,clean testbench,fault folder,fault:check list,testbench name) runs the clean
# testbench and each fault's copy from <fault folder>/<fault>/, and passes only where every copy
# fails its named check more often than the clean run, both runs ending normally.
define rtl_bad_runs
@clean=$(2)/clean.log; \
  timeout 300 $(1) > $$clean 2>&1; echo "exit $$?" >> $$clean; \
  status=0; \
  for run in $(3); do \
    fault=$${run%%:*}; name=$${run##*:}; bad=$(2)/$$fault.log; \
    timeout 300 $(2)/$$fault/$(4) > $$bad 2>&1; echo "exit $$?" >> $$bad; \
    base=$$(sed -nE "s/^check $$name failed ([0-9]+) times$$/\1/p" $$clean); \
    count=$$(sed -nE "s/^check $$name failed ([0-9]+) times$$/\1/p" $$bad); \
    if [ "$$(tail -n 1 $$clean)" = "exit 0" ] && [ "$$(tail -n 1 $$bad)" = "exit 0" ] \
       && grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $$clean && grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $$bad \
       && [ "$${count:-0}" -gt "$${base:-0}" ]; then \
      echo "caught $$fault by $$name: $$count failed, $${base:-0} without the fault"; \
    else \
      echo "NOT CAUGHT $$fault by $$name: $${count:-0} failed, $${base:-0} without the fault"; status=1; \
    fi; \
  done; \
  exit $$status
endef

# $(call planted_copy_caught,testbench,FAIL pattern,description) runs a testbench built on a planted
# RTL copy and sets status=1 in the calling recipe unless it ends normally with a FAIL line matching
# the pattern. The recipe must start with status=0.
define planted_copy_caught
$(1) > $(1).log 2>&1; code=$$?; \
  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1).log); \
  if [ $$code -eq 0 ] && grep -q '^FAIL .*$(2)' $(1).log; then \
    echo "caught $(notdir $(1)) on $(3): $$result"; \
    grep -m1 '^FAIL .*$(2)' $(1).log; \
  else \
    echo "NOT CAUGHT $(notdir $(1)) on $(3): $${result:-no result line}"; status=1; \
  fi
endef

