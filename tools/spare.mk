# Router hooks of release 1.2's spare stages, which their scripts source from SPARE_HOOKS; kept out of
# tools.mk, which every release stage hashes
export SPARE_HOOKS = tools/spare_hooks.tcl
