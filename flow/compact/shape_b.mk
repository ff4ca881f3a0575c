# Shape study, arrangement B: the outer slices' banks in rows 1 and 2 and
# the inner slices' in rows 3 and 4, otherwise as the compact top.
include $(PEA_ROOT)/flow/compact/config.mk

export PEA_MEMORY_ROWS = \
	u_slice0.u_coef u_slice0.u_bank1 | u_slice3.u_bank1 u_slice3.u_coef ; \
	u_slice1.u_coef u_slice0.u_bank0 | u_slice3.u_bank0 u_slice2.u_coef ; \
	u_slice1.u_bank1 | u_slice2.u_bank1 ; \
	u_slice1.u_bank0 | u_slice2.u_bank0
