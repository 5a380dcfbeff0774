# Planted faults that CI must catch
.PHONY: mutants
mutants:
	$(PYTHON) tools/mutants.py run
