# The CI stages, each run to its end; the last line counts them

CI_STAGES = ci-bench-slice ci-bench-top ci-place-slice ci-floorplan-fails ci-early-top

.PHONY: ci $(CI_STAGES)
ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for stage in $(CI_STAGES); do \
	  echo "== $$stage"; \
	  if $(MAKE) --no-print-directory $$stage; then passed=$$((passed + 1)); echo "ci: $$stage passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$stage FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench-slice:
	signoff run signoff/hake_slice.toml --only lock,design,bench,coverage,mutants

ci-bench-top:
	signoff run signoff/hake_sf.toml --only lock,design,bench,coverage,mutants

ci-place-slice:
	bash scripts/ci_place_slice.sh

ci-floorplan-fails:
	$(MAKE) -f flow/slice.mk slice-check-floorplan-fails

ci-early-top:
	bash scripts/ci_early_top.sh
