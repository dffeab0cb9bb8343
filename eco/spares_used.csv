# Spares used by the metal-only ECO of the top, written by eco/spare_map.py from build/fpr/eco/patch_mapped.v. Do not edit.
# pins: every signal pin of the cell as PIN=NET, outputs included.
level,instance,kind,function,pins
top,spare_g17_nor2,nor2,eco_m09 = (!_15740_ * !_04479_),A=_15740_;B=_04479_;Y=eco_m09
top,spare_g18_nor2,nor2,eco_17_y = (!eco_m16 * !eco_m09),A=eco_m16;B=eco_m09;Y=eco_17_y
top,spare_g18_oai22,oai22,eco_m16 = (!_04279_ * !_16087_) + (!_04278_ * !_15888_),A1=_04279_;A2=_16087_;B1=_04278_;B2=_15888_;Y=eco_m16
top,spare_g19_inv1,inv,eco_m02 = !eco_m01,A=eco_m01;Y=eco_m02
top,spare_g19_nor2,nor2,eco_m03 = (!_16087_ * !_04280_),A=_16087_;B=_04280_;Y=eco_m03
top,spare_g20_nand2,nand2,eco_20_y = (!eco_m06) + (!_16118_),A=eco_m06;B=_16118_;Y=eco_20_y
top,spare_g20_nor2,nor2,eco_m06 = (!eco_m05 * !eco_m03),A=eco_m05;B=eco_m03;Y=eco_m06
top,spare_g20_oai22,oai22,eco_m05 = (!_04125_ * !_15740_) + (!_04279_ * !eco_m02),A1=_04125_;A2=_15740_;B1=_04279_;B2=eco_m02;Y=eco_m05
top,spare_g27_nor2,nor2,eco_m01 = (!_15738_ * !_15886_),A=_15738_;B=_15886_;Y=eco_m01
top,spare_g28_buf4,buf4,eco_8_y = eco_mb2,A=eco_mb2;Y=eco_8_y
top,spare_g28_inv0,inv,eco_m07 = !_10921_,A=_10921_;Y=eco_m07
top,spare_g28_inv1,inv,eco_mb2 = !eco_15_n,A=eco_15_n;Y=eco_mb2
top,spare_g28_nand2,nand2,eco_m10 = (!eco_m04) + (!_10014_),A=eco_m04;B=_10014_;Y=eco_m10
top,spare_g28_nor2,nor2,eco_m13 = (!eco_m07 * !eco_15_n),A=eco_m07;B=eco_15_n;Y=eco_m13
top,spare_g29_aoi22,aoi22,eco_mb1 = (!_08680_ * !_08680_) + (!_08680_ * !eco_mb3) + (!eco_3_q * !_08680_) + (!eco_3_q * !eco_mb3),A1=_08680_;A2=eco_3_q;B1=_08680_;B2=eco_mb3;Y=eco_mb1
top,spare_g29_buf2,buf2,eco_mb3 = eco_0_q,A=eco_0_q;Y=eco_mb3
top,spare_g29_buf4,buf4,eco_15_n = eco_mb1,A=eco_mb1;Y=eco_15_n
top,spare_g29_dff,dff,"eco_0_q = !Q, D from eco_10_y",CLK=clknet_leaf_143_clk;D=eco_10_y;QN=eco_0_q;SE=net15774;SI=net21909
top,spare_g29_inv0,inv,eco_m14 = !_10014_,A=_10014_;Y=eco_m14
top,spare_g29_inv1,inv,eco_m04 = !eco_mb3,A=eco_mb3;Y=eco_m04
top,spare_g29_nand2,nand2,eco_16_n = (!eco_m13) + (!_13214_),A=eco_m13;B=_13214_;Y=eco_16_n
top,spare_g29_nor2,nor2,eco_m08 = (!eco_m07 * !_16266_),A=eco_m07;B=_16266_;Y=eco_m08
top,spare_g29_oai22,oai22,eco_10_y = (!eco_m08 * !eco_m10) + (!eco_m14 * !eco_16_n),A1=eco_m08;A2=eco_m10;B1=eco_m14;B2=eco_16_n;Y=eco_10_y
top,spare_g38_dff,dff,"eco_3_q = !Q, D from eco_14_n",CLK=clknet_leaf_158_clk;D=eco_14_n;QN=eco_3_q;SE=net15888;SI=_00317_
top,spare_g38_inv0,inv,eco_14_n = !_13211_,A=_13211_;Y=eco_14_n
