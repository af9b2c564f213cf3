# ----------------------------------------------------------------------
# spare_map.tsv
# Spare-to-function map of revision 4
# ----------------------------------------------------------------------
# One row for each spare cell of revision 4: its
# instance, master, use and, for a used cell, its function and its pins'
# signals. No spare is used yet. The chain check exempts only the cells
# marked unused. The rows were listed from the layout's routed DEF with
#   awk '/^COMPONENTS/{c=1} /^END COMPONENTS/{c=0} c && $2 ~ /^spare_/ {print $2 "\t" $3 "\tunused\t-\t-"}' \
#     build/r4/flow/needlefish_bf.final.def
#
# instance	master	use	function	pins
spare_x0y0_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x0y0_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x0y0_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x0y0_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x0y0_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x0y0_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x0y0_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x0y0_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x0y0_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x0y0_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x0y0_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x0y0_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x0y0_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x0y0_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x0y0_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x0y1_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x0y1_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x0y1_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x0y1_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x0y1_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x0y1_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x0y1_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x0y1_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x0y1_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x0y1_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x0y1_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x0y1_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x0y1_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x0y1_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x0y1_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x0y2_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x0y2_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x0y2_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x0y2_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x0y2_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x0y2_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x0y2_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x0y2_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x0y2_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x0y2_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x0y2_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x0y2_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x0y2_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x0y2_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x0y2_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x0y5_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x0y5_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x0y5_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x0y5_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x0y5_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x0y5_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x0y5_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x0y5_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x0y5_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x0y5_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x0y5_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x0y5_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x0y5_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x0y5_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x0y5_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y0_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y0_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y0_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y0_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y0_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y0_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y0_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y0_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y0_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y0_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y0_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y0_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y0_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y0_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y0_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y10_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y10_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y10_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y10_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y10_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y10_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y10_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y10_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y10_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y10_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y10_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y10_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y10_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y10_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y10_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y11_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y11_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y11_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y11_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y11_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y11_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y11_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y11_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y11_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y11_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y11_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y11_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y11_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y11_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y11_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y1_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y1_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y1_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y1_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y1_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y1_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y1_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y1_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y1_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y1_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y1_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y1_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y1_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y1_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y1_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y2_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y2_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y2_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y2_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y2_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y2_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y2_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y2_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y2_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y2_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y2_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y2_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y2_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y2_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y2_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y3_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y3_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y3_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y3_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y3_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y3_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y3_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y3_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y3_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y3_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y3_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y3_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y3_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y3_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y3_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y4_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y4_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y4_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y4_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y4_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y4_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y4_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y4_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y4_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y4_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y4_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y4_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y4_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y4_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y4_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y5_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y5_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y5_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y5_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y5_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y5_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y5_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y5_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y5_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y5_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y5_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y5_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y5_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y5_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y5_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y6_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y6_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y6_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y6_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y6_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y6_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y6_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y6_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y6_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y6_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y6_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y6_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y6_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y6_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y6_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y7_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y7_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y7_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y7_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y7_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y7_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y7_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y7_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y7_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y7_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y7_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y7_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y7_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y7_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y7_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y8_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y8_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y8_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y8_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y8_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y8_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y8_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y8_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y8_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y8_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y8_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y8_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y8_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y8_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y8_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x1y9_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x1y9_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y9_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x1y9_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x1y9_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y9_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x1y9_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y9_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x1y9_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y9_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x1y9_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x1y9_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x1y9_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x1y9_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x1y9_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x2y0_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x2y0_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y0_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x2y0_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x2y0_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y0_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y0_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y0_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y0_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y0_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y0_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y0_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x2y0_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x2y0_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x2y0_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x2y1_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x2y1_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y1_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x2y1_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x2y1_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y1_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y1_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y1_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y1_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y1_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y1_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y1_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x2y1_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x2y1_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x2y1_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x2y2_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x2y2_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y2_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x2y2_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x2y2_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y2_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y2_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y2_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y2_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y2_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y2_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y2_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x2y2_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x2y2_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x2y2_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x2y3_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x2y3_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y3_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x2y3_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x2y3_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y3_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y3_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y3_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y3_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y3_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y3_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y3_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x2y3_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x2y3_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x2y3_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x2y4_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x2y4_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y4_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x2y4_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x2y4_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y4_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y4_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y4_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y4_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y4_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y4_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y4_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x2y4_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x2y4_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x2y4_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x2y5_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x2y5_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y5_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x2y5_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x2y5_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y5_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x2y5_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y5_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x2y5_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y5_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x2y5_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x2y5_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x2y5_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x2y5_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x2y5_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x3y0_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x3y0_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y0_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x3y0_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x3y0_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y0_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y0_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y0_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y0_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y0_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y0_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y0_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x3y0_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x3y0_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x3y0_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x3y1_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x3y1_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y1_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x3y1_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x3y1_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y1_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y1_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y1_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y1_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y1_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y1_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y1_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x3y1_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x3y1_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x3y1_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x3y2_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x3y2_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y2_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x3y2_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x3y2_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y2_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y2_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y2_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y2_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y2_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y2_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y2_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x3y2_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x3y2_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x3y2_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x3y3_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x3y3_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y3_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x3y3_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x3y3_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y3_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y3_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y3_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y3_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y3_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y3_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y3_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x3y3_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x3y3_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x3y3_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x3y4_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x3y4_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y4_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x3y4_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x3y4_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y4_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y4_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y4_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y4_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y4_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y4_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y4_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x3y4_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x3y4_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x3y4_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x3y5_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x3y5_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y5_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x3y5_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x3y5_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y5_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x3y5_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y5_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x3y5_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y5_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x3y5_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x3y5_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x3y5_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x3y5_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x3y5_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x4y0_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x4y0_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y0_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x4y0_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x4y0_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y0_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y0_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y0_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y0_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y0_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y0_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y0_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x4y0_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x4y0_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x4y0_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x4y1_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x4y1_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y1_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x4y1_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x4y1_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y1_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y1_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y1_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y1_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y1_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y1_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y1_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x4y1_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x4y1_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x4y1_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x4y2_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x4y2_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y2_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x4y2_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x4y2_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y2_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y2_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y2_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y2_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y2_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y2_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y2_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x4y2_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x4y2_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x4y2_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x4y3_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x4y3_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y3_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x4y3_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x4y3_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y3_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y3_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y3_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y3_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y3_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y3_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y3_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x4y3_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x4y3_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x4y3_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x4y4_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x4y4_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y4_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x4y4_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x4y4_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y4_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y4_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y4_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y4_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y4_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y4_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y4_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x4y4_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x4y4_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x4y4_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x4y5_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x4y5_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y5_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x4y5_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x4y5_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y5_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x4y5_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y5_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x4y5_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y5_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x4y5_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x4y5_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x4y5_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x4y5_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x4y5_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x5y0_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x5y0_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y0_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x5y0_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x5y0_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y0_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y0_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y0_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y0_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y0_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y0_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y0_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x5y0_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x5y0_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x5y0_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x5y1_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x5y1_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y1_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x5y1_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x5y1_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y1_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y1_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y1_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y1_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y1_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y1_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y1_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x5y1_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x5y1_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x5y1_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x5y2_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x5y2_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y2_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x5y2_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x5y2_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y2_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y2_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y2_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y2_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y2_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y2_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y2_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x5y2_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x5y2_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x5y2_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x5y3_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x5y3_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y3_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x5y3_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x5y3_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y3_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y3_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y3_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y3_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y3_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y3_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y3_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x5y3_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x5y3_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x5y3_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x5y4_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x5y4_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y4_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x5y4_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x5y4_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y4_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y4_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y4_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y4_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y4_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y4_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y4_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x5y4_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x5y4_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x5y4_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x5y5_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x5y5_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y5_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x5y5_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x5y5_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y5_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x5y5_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y5_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x5y5_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y5_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x5y5_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x5y5_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x5y5_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x5y5_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x5y5_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x6y0_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x6y0_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x6y0_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x6y0_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x6y0_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x6y0_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x6y0_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x6y0_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x6y0_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x6y0_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x6y0_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x6y0_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x6y0_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x6y0_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x6y0_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x6y1_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x6y1_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x6y1_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x6y1_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x6y1_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x6y1_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x6y1_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x6y1_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x6y1_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x6y1_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x6y1_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x6y1_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x6y1_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x6y1_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x6y1_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x6y2_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x6y2_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x6y2_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x6y2_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x6y2_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x6y2_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x6y2_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x6y2_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x6y2_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x6y2_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x6y2_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x6y2_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x6y2_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x6y2_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x6y2_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x6y4_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x6y4_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x6y4_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x6y4_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x6y4_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x6y4_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x6y4_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x6y4_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x6y4_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x6y4_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x6y4_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x6y4_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x6y4_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x6y4_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x6y4_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x6y5_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x6y5_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x6y5_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x6y5_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x6y5_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x6y5_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x6y5_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x6y5_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x6y5_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x6y5_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x6y5_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x6y5_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x6y5_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x6y5_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x6y5_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x7y0_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x7y0_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y0_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x7y0_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x7y0_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y0_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y0_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y0_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y0_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y0_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y0_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y0_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x7y0_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x7y0_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x7y0_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x7y1_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x7y1_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y1_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x7y1_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x7y1_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y1_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y1_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y1_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y1_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y1_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y1_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y1_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x7y1_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x7y1_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x7y1_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x7y2_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x7y2_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y2_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x7y2_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x7y2_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y2_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y2_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y2_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y2_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y2_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y2_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y2_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x7y2_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x7y2_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x7y2_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x7y3_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x7y3_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y3_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x7y3_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x7y3_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y3_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y3_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y3_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y3_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y3_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y3_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y3_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x7y3_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x7y3_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x7y3_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x7y4_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x7y4_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y4_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x7y4_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x7y4_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y4_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y4_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y4_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y4_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y4_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y4_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y4_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x7y4_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x7y4_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x7y4_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
spare_x7y5_ao22_0	AO22x1_ASAP7_75t_R	unused	-	-
spare_x7y5_aoi21_0	AOI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y5_buf_0	BUFx2_ASAP7_75t_R	unused	-	-
spare_x7y5_delay_0	HB1xp67_ASAP7_75t_R	unused	-	-
spare_x7y5_inv_0	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y5_inv_1	INVx1_ASAP7_75t_R	unused	-	-
spare_x7y5_nand2_0	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y5_nand2_1	NAND2xp5_ASAP7_75t_R	unused	-	-
spare_x7y5_nor2_0	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y5_nor2_1	NOR2xp33_ASAP7_75t_R	unused	-	-
spare_x7y5_oai21_0	OAI21xp5_ASAP7_75t_R	unused	-	-
spare_x7y5_sdff_0	SDFHx1_ASAP7_75t_R	unused	-	-
spare_x7y5_tiehi_0	TIEHIx1_ASAP7_75t_R	unused	-	-
spare_x7y5_tielo_0	TIELOx1_ASAP7_75t_R	unused	-	-
spare_x7y5_xor2_0	XOR2xp5_ASAP7_75t_R	unused	-	-
