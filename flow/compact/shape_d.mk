# Shape study, arrangement D: as A, with the coefficient banks of rows 1
# and 2 against the centre passage and the inner slices' sample banks at the
# row ends, under the free ends of rows 3 and 4.
include $(PEA_ROOT)/flow/compact/config.mk

export PEA_MEMORY_ROWS = \
	u_slice1.u_bank1 u_slice1.u_coef | u_slice2.u_coef u_slice2.u_bank1 ; \
	u_slice1.u_bank0 u_slice0.u_coef | u_slice3.u_coef u_slice2.u_bank0 ; \
	u_slice0.u_bank1 | u_slice3.u_bank1 ; \
	u_slice0.u_bank0 | u_slice3.u_bank0

# The site grid leaves the passage 327.84 um between macros in this order.
export PEA_CENTRE_GAP = 319
