# Shape study, arrangement C: as A, with the banks of rows 3 and 4 at the
# row ends, under the end tiles, so that the inner slices' words rise
# through the free middle of those rows.
include $(PEA_ROOT)/flow/compact/config.mk

export PEA_MEMORY_ROWS = \
	u_slice1.u_coef u_slice1.u_bank1 | u_slice2.u_bank1 u_slice2.u_coef ; \
	u_slice0.u_coef u_slice1.u_bank0 | u_slice2.u_bank0 u_slice3.u_coef ; \
	end u_slice0.u_bank1 | end u_slice3.u_bank1 ; \
	end u_slice0.u_bank0 | end u_slice3.u_bank0
