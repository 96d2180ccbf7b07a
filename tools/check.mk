# Installed tools that the build calls

.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "check-tools: FAIL: $$tool is not installed"; exit 1; }; \
	  echo "check-tools: $$tool $$($$tool --version 2>&1 | head -n 1)"; \
	done
