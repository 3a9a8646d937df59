# Runs DIAG_SCRIPT in openroad with the flow settings: make -f runs/trials/wire_rc/diag.mk diag DIAG_SCRIPT=... DIAG_ENV=...
include Makefile
diag:
	@$(STAGE_SETTINGS); $(DIAG_ENV) $(OPENROAD) $(DIAG_SCRIPT)
