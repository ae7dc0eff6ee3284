* Model cards without the RVT pair
.model nmos_lvt bsimcmg_va type = 1
.model pmos_lvt bsimcmg_va type = -1
.model nmos_slvt bsimcmg_va type = 1
.model pmos_slvt bsimcmg_va type = -1
