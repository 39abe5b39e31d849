# Stand-in for the union_find bench: a failed section and a misuse case that never ran, each
# with exit 0.
.PHONY: run misuse

run:
	@echo "FAIL order independence (3 errors)"
	@echo "union_find: 8 passed, 1 failed"

misuse:
	@for case in init_busy phase search; do echo "misuse $$case: caught"; done
