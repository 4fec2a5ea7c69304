# Release 1.2: ORDER_ERRORS and the identifier 0x4B435032, a functional ECO on
# release 1.1's routed database (specification, section Release 1.2).
.PHONY: signoff-eco1
signoff-eco1:
	@echo "ECO1: the ECO stage is not written yet"; exit 1
