configuration,commit,flags,verdict,checks_passed,duration_s,where
attnpool_slice,c56f9b8,--record,SIGNOFF PASS,28,1694,make signoff in a clean clone
attnpool_slice_eco,c56f9b8,--record,SIGNOFF PASS,29,1692,make signoff in a clean clone
attnpool,c56f9b8,--record,stopped by the out-of-memory killer,,740,make signoff in a clean clone
attnpool_eco,c56f9b8,--record,stopped by the out-of-memory killer,,268,make signoff in a clean clone
attnpool_fix,c56f9b8,--record,SIGNOFF PASS,30,4654,make signoff in a clean clone
attnpool_slice_eco,c56f9b8,--record,SIGNOFF PASS,29,2074,the same clone again after its folder was emptied
attnpool,c56f9b8,--release,SIGNOFF PASS,30,4410,the same clone
attnpool_slice,c56f9b8,--release,SIGNOFF PASS,29,1936,the same clone
attnpool_slice_eco,c56f9b8,--release,SIGNOFF PASS,30,1864,the same clone
attnpool_fix,c56f9b8,--release,SIGNOFF PASS,31,3774,the same clone
attnpool_eco,c56f9b8,,SIGNOFF OPEN,30,3719,the same clone
attnpool_slice,7775dc4,--record,SIGNOFF PASS,28,1833,make signoff in a clean clone
attnpool_slice_eco,7775dc4,--record,SIGNOFF PASS,29,1872,make signoff in a clean clone
attnpool,7775dc4,--record,SIGNOFF PASS,29,3805,make signoff in a clean clone
attnpool_eco,7775dc4,--record,SIGNOFF OPEN,29,3763,make signoff in a clean clone
attnpool_fix770,7775dc4,--record,SIGNOFF PASS,30,3348,make signoff in a clean clone
attnpool_fix,7775dc4,--record,SIGNOFF PASS,30,3346,make signoff in a clean clone
