# Both levels from a clean checkout to GDS, then sign-off and the own checks.
# Every step runs to its end, and the target fails if any of them failed.

SIGNOFF_STEPS = slice-final slice-views slice-clock-report signoff-slice \
  top-place top-cts top-route top-final top-fix top-clock-report top-route-image signoff-top \
  check-all flat-timing

.PHONY: signoff signoff-slice signoff-top
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed steps:$$failed"; exit 1; fi; \
	echo "signoff: every step ran to its end"

signoff-slice:
	signoff run signoff/hake_slice.toml

signoff-top:
	signoff run signoff/hake_sf.toml
