# eco/ring_watermark.tcl with the watermark's read data bits 0 and 1 crossed at the B pins of eco_access_rdata_0_read and eco_access_rdata_1_read

# placeholders, for the layout stage to join
make_net eco_clock
make_net eco_scan_enable
make_net eco_test_mode

# nets of the new logic
make_net eco_00204
make_net eco_00205
make_net eco_00206
make_net eco_00207
make_net eco_00208
make_net eco_00209
make_net eco_00210
make_net eco_00211
make_net eco_00212
make_net eco_00213
make_net eco_00214
make_net eco_00215
make_net eco_00216
make_net eco_00217
make_net eco_00218
make_net eco_00219
make_net eco_00220
make_net eco_00221
make_net eco_00222
make_net eco_00223
make_net eco_00224
make_net eco_00353
make_net eco_00354
make_net eco_00355
make_net eco_00356
make_net eco_00357
make_net eco_00358
make_net eco_00359
make_net eco_00360
make_net eco_00361
make_net eco_00362
make_net eco_00363
make_net eco_00364
make_net eco_00365
make_net eco_00366
make_net eco_00367
make_net eco_00368
make_net eco_00369
make_net eco_00370
make_net eco_00371
make_net eco_00372
make_net eco_00373
make_net eco_01634
make_net eco_01635
make_net eco_01636
make_net eco_01637
make_net eco_01638
make_net eco_01639
make_net eco_01640
make_net eco_01641
make_net eco_01642
make_net eco_01643
make_net eco_01644
make_net eco_01645
make_net eco_01646
make_net eco_01647
make_net eco_01648
make_net eco_01649
make_net eco_01650
make_net eco_01651
make_net eco_01652
make_net eco_01653
make_net eco_01654
make_net eco_01704
make_net eco_01705
make_net eco_01711
make_net eco_14396
make_net eco_16346
make_net eco_16347
make_net eco_16348
make_net eco_16351
make_net eco_16853
make_net eco_16854
make_net eco_16858
make_net eco_16860
make_net eco_16861
make_net eco_16862
make_net eco_16863
make_net eco_16864
make_net eco_16865
make_net eco_16884
make_net eco_16885
make_net eco_16890
make_net eco_16891
make_net eco_16984
make_net eco_18121
make_net eco_18122
make_net eco_18123
make_net eco_18124
make_net eco_18125
make_net eco_18126
make_net eco_18127
make_net eco_18128
make_net eco_18129
make_net eco_18130
make_net eco_18131
make_net eco_18132
make_net eco_18133
make_net eco_18134
make_net eco_18135
make_net eco_18136
make_net eco_18137
make_net eco_18138
make_net eco_18139
make_net eco_18140
make_net eco_18141
make_net eco_18142
make_net eco_18143
make_net eco_18144
make_net eco_18146
make_net eco_18147
make_net eco_18149
make_net eco_18150
make_net eco_18151
make_net eco_18152
make_net eco_18153
make_net eco_18154
make_net eco_18155
make_net eco_18156
make_net eco_18157
make_net eco_18158
make_net eco_18159
make_net eco_18160
make_net eco_18161
make_net eco_18162
make_net eco_18163
make_net eco_18164
make_net eco_18165
make_net eco_18166
make_net eco_18167
make_net eco_18168
make_net eco_18169
make_net eco_18170
make_net eco_18171
make_net eco_18172
make_net eco_18173
make_net eco_18174
make_net eco_18175
make_net eco_18176
make_net eco_18177
make_net eco_18518
make_net eco_18522
make_net eco_18525
make_net eco_18528
make_net eco_18531
make_net eco_18534
make_net eco_18537
make_net eco_18540
make_net eco_18547
make_net eco_18552
make_net eco_18557
make_net eco_18560
make_net eco_18566
make_net eco_18569
make_net eco_18572
make_net eco_18575
make_net eco_18578
make_net eco_18581
make_net eco_18584
make_net eco_18587
make_net eco_18590
make_net eco_18685
make_net eco_18686
make_net eco_18687
make_net eco_18688
make_net eco_18689
make_net eco_18690
make_net eco_18691
make_net eco_18692
make_net eco_18693
make_net eco_18694
make_net eco_18695
make_net eco_18696
make_net eco_18697
make_net eco_18698
make_net eco_18699
make_net eco_18700
make_net eco_18701
make_net eco_18702
make_net eco_18703
make_net eco_18704
make_net eco_18705
make_net eco_18706
make_net eco_18707
make_net eco_18708
make_net eco_18709
make_net eco_18710
make_net eco_18711
make_net eco_18712
make_net eco_18713
make_net eco_18714
make_net eco_18715
make_net eco_18716
make_net eco_18717
make_net eco_18718
make_net eco_18719
make_net eco_18720
make_net eco_18721
make_net eco_18722
make_net eco_18723
make_net eco_18724
make_net eco_18725
make_net eco_18726
make_net eco_18727
make_net eco_18728
make_net eco_18729
make_net eco_18730
make_net eco_18731
make_net eco_18732
make_net eco_18733
make_net eco_18734
make_net eco_18735
make_net eco_18736
make_net eco_18737
make_net eco_18738
make_net eco_18739
make_net eco_18740
make_net eco_18741
make_net eco_18742
make_net eco_18743
make_net eco_18744
make_net eco_18745
make_net eco_18746
make_net eco_19838
make_net eco_19851
make_net eco_19860
make_net eco_19868
make_net eco_19878
make_net eco_19895
make_net eco_19965
make_net eco_19974
make_net eco_19976
make_net eco_19978
make_net eco_19980
make_net eco_19984
make_net eco_19988
make_net eco_19990
make_net eco_19992
make_net eco_19996
make_net eco_20000
make_net eco_20002
make_net eco_20356
make_net eco_20410
make_net eco_20421
make_net eco_21987
make_net eco_22237
make_net eco_22238
make_net eco_22239
make_net eco_22240
make_net eco_22241
make_net eco_22242
make_net eco_22243
make_net eco_22244
make_net eco_22245
make_net eco_22246
make_net eco_22247
make_net eco_22248
make_net eco_22249
make_net eco_22250
make_net eco_22251
make_net eco_22252
make_net eco_22253
make_net eco_22255
make_net eco_22256
make_net eco_22257
make_net eco_22258
make_net eco_22259
make_net eco_22260
make_net eco_22261
make_net eco_22262
make_net eco_22263
make_net eco_22264
make_net eco_22265
make_net eco_22266
make_net eco_22267
make_net eco_22268
make_net eco_22269
make_net eco_22270
make_net eco_22271
make_net eco_22272
make_net eco_22273
make_net eco_22274
make_net eco_22275
make_net eco_22276
make_net eco_22277
make_net eco_22278
make_net eco_22279
make_net eco_22280
make_net eco_22281
make_net eco_22282
make_net eco_22283
make_net eco_22284
make_net eco_22285
make_net eco_22286
make_net eco_22287
make_net eco_22288
make_net eco_22289
make_net eco_22290
make_net eco_22291
make_net eco_22292
make_net eco_22293
make_net eco_22294
make_net eco_22295
make_net eco_22296
make_net eco_22297
make_net eco_22298
make_net eco_22299
make_net eco_22300
make_net eco_22301
make_net eco_22302
make_net eco_22303
make_net eco_22304
make_net eco_22305
make_net eco_22306
make_net eco_22307
make_net eco_22308
make_net eco_22309
make_net eco_22310
make_net eco_22312
make_net eco_22313
make_net eco_22314
make_net eco_22315
make_net eco_22316
make_net eco_22317
make_net eco_22318
make_net eco_22319
make_net eco_22320
make_net eco_22321
make_net eco_22322
make_net eco_22323
make_net eco_22325
make_net eco_22326
make_net eco_22327
make_net eco_22328
make_net eco_22329
make_net eco_22330
make_net eco_22331
make_net eco_22333
make_net eco_22334
make_net eco_22335
make_net eco_22336
make_net eco_22337
make_net eco_22338
make_net eco_22339
make_net eco_22340
make_net eco_22341
make_net eco_22342
make_net eco_22343
make_net eco_22344
make_net eco_22345
make_net eco_22346
make_net eco_22347
make_net eco_22348
make_net eco_22349
make_net eco_22350
make_net eco_22351
make_net eco_22352
make_net eco_22353
make_net eco_22354
make_net eco_22355
make_net eco_22356
make_net eco_22357
make_net eco_22358
make_net eco_22359
make_net eco_22360
make_net eco_22361
make_net eco_22362
make_net eco_22363
make_net eco_22364
make_net eco_22365
make_net eco_22366
make_net eco_22367
make_net eco_22369
make_net eco_22370
make_net eco_22371
make_net eco_22372
make_net eco_22373
make_net eco_22374
make_net eco_22375
make_net eco_22376
make_net eco_22377
make_net eco_22378
make_net eco_22379
make_net eco_22380
make_net eco_22381
make_net eco_22382
make_net eco_22383
make_net eco_22384
make_net eco_22385
make_net eco_22386
make_net eco_22387
make_net eco_22388
make_net eco_22389
make_net eco_22390
make_net eco_22391
make_net eco_22392
make_net eco_22393
make_net eco_22394
make_net eco_22395
make_net eco_22701
make_net eco_22702
make_net eco_22703
make_net eco_22704
make_net eco_22705
make_net eco_22706
make_net eco_22707
make_net eco_22708
make_net eco_22709
make_net eco_22710
make_net eco_22711
make_net eco_22712
make_net eco_22713
make_net eco_22714
make_net eco_22715
make_net eco_22716
make_net eco_22717
make_net eco_22718
make_net eco_22719
make_net eco_22720
make_net eco_22721
make_net eco_22722
make_net eco_22723
make_net eco_22724
make_net eco_22725
make_net eco_22726
make_net eco_22727
make_net eco_22728
make_net eco_22729
make_net eco_22730
make_net eco_22746
make_net eco_access_rdata_0_d
make_net eco_access_rdata_0_read
make_net eco_access_rdata_10_d
make_net eco_access_rdata_10_read
make_net eco_access_rdata_11_d
make_net eco_access_rdata_11_read
make_net eco_access_rdata_12_d
make_net eco_access_rdata_12_read
make_net eco_access_rdata_13_d
make_net eco_access_rdata_13_read
make_net eco_access_rdata_14_d
make_net eco_access_rdata_14_read
make_net eco_access_rdata_15_d
make_net eco_access_rdata_15_read
make_net eco_access_rdata_16_d
make_net eco_access_rdata_16_read
make_net eco_access_rdata_17_d
make_net eco_access_rdata_17_read
make_net eco_access_rdata_18_d
make_net eco_access_rdata_18_read
make_net eco_access_rdata_19_d
make_net eco_access_rdata_19_read
make_net eco_access_rdata_1_d
make_net eco_access_rdata_1_read
make_net eco_access_rdata_20_d
make_net eco_access_rdata_20_read
make_net eco_access_rdata_2_d
make_net eco_access_rdata_2_read
make_net eco_access_rdata_3_d
make_net eco_access_rdata_3_read
make_net eco_access_rdata_4_d
make_net eco_access_rdata_4_read
make_net eco_access_rdata_5_d
make_net eco_access_rdata_5_read
make_net eco_access_rdata_6_d
make_net eco_access_rdata_6_read
make_net eco_access_rdata_7_d
make_net eco_access_rdata_7_read
make_net eco_access_rdata_8_d
make_net eco_access_rdata_8_read
make_net eco_access_rdata_9_d
make_net eco_access_rdata_9_read

# cells
make_instance {eco_34655} NAND2x1_ASAP7_75t_R
make_instance {eco_34656} OA21x2_ASAP7_75t_R
make_instance {eco_34657} INVx11_ASAP7_75t_R
make_instance {eco_34660} INVx4_ASAP7_75t_R
make_instance {eco_35161} INVx1_ASAP7_75t_R
make_instance {eco_35162} AND2x2_ASAP7_75t_R
make_instance {eco_35166} AND3x1_ASAP7_75t_R
make_instance {eco_35168} INVx1_ASAP7_75t_R
make_instance {eco_35169} INVx1_ASAP7_75t_R
make_instance {eco_35170} AND2x2_ASAP7_75t_R
make_instance {eco_35171} AND3x1_ASAP7_75t_R
make_instance {eco_35172} AND5x1_ASAP7_75t_R
make_instance {eco_35173} AND2x2_ASAP7_75t_R
make_instance {eco_35192} INVx8_ASAP7_75t_R
make_instance {eco_35193} OR2x2_ASAP7_75t_R
make_instance {eco_35198} INVx1_ASAP7_75t_R
make_instance {eco_35199} OR2x2_ASAP7_75t_R
make_instance {eco_35292} INVx4_ASAP7_75t_R
make_instance {eco_36425} INVx1_ASAP7_75t_R
make_instance {eco_36426} INVx1_ASAP7_75t_R
make_instance {eco_36427} AND3x1_ASAP7_75t_R
make_instance {eco_36428} AND3x2_ASAP7_75t_R
make_instance {eco_36429} AND4x1_ASAP7_75t_R
make_instance {eco_36430} AND2x2_ASAP7_75t_R
make_instance {eco_36431} INVx1_ASAP7_75t_R
make_instance {eco_36432} AND2x2_ASAP7_75t_R
make_instance {eco_36433} INVx1_ASAP7_75t_R
make_instance {eco_36434} AND2x2_ASAP7_75t_R
make_instance {eco_36435} AND2x2_ASAP7_75t_R
make_instance {eco_36436} AND3x1_ASAP7_75t_R
make_instance {eco_36437} AND3x1_ASAP7_75t_R
make_instance {eco_36438} INVx1_ASAP7_75t_R
make_instance {eco_36439} INVx1_ASAP7_75t_R
make_instance {eco_36440} AO32x1_ASAP7_75t_R
make_instance {eco_36441} INVx1_ASAP7_75t_R
make_instance {eco_36442} AND2x2_ASAP7_75t_R
make_instance {eco_36443} INVx1_ASAP7_75t_R
make_instance {eco_36444} AND2x2_ASAP7_75t_R
make_instance {eco_36445} INVx1_ASAP7_75t_R
make_instance {eco_36446} AND2x2_ASAP7_75t_R
make_instance {eco_36447} INVx1_ASAP7_75t_R
make_instance {eco_36448} AND3x1_ASAP7_75t_R
make_instance {eco_36450} AND2x2_ASAP7_75t_R
make_instance {eco_36451} AND3x1_ASAP7_75t_R
make_instance {eco_36453} INVx1_ASAP7_75t_R
make_instance {eco_36454} INVx1_ASAP7_75t_R
make_instance {eco_36455} AO32x1_ASAP7_75t_R
make_instance {eco_36456} INVx1_ASAP7_75t_R
make_instance {eco_36457} AND2x2_ASAP7_75t_R
make_instance {eco_36458} INVx1_ASAP7_75t_R
make_instance {eco_36459} AND2x2_ASAP7_75t_R
make_instance {eco_36460} INVx1_ASAP7_75t_R
make_instance {eco_36461} AND2x2_ASAP7_75t_R
make_instance {eco_36462} INVx1_ASAP7_75t_R
make_instance {eco_36463} AND2x2_ASAP7_75t_R
make_instance {eco_36464} INVx1_ASAP7_75t_R
make_instance {eco_36465} AND2x2_ASAP7_75t_R
make_instance {eco_36466} INVx1_ASAP7_75t_R
make_instance {eco_36467} AND2x2_ASAP7_75t_R
make_instance {eco_36468} INVx1_ASAP7_75t_R
make_instance {eco_36469} AND2x2_ASAP7_75t_R
make_instance {eco_36470} INVx1_ASAP7_75t_R
make_instance {eco_36471} AND2x2_ASAP7_75t_R
make_instance {eco_36472} INVx1_ASAP7_75t_R
make_instance {eco_36473} AND2x2_ASAP7_75t_R
make_instance {eco_36474} INVx1_ASAP7_75t_R
make_instance {eco_36475} AND2x2_ASAP7_75t_R
make_instance {eco_36476} INVx1_ASAP7_75t_R
make_instance {eco_36477} AND2x2_ASAP7_75t_R
make_instance {eco_36478} INVx1_ASAP7_75t_R
make_instance {eco_36479} AND2x2_ASAP7_75t_R
make_instance {eco_36480} INVx1_ASAP7_75t_R
make_instance {eco_36481} AND2x2_ASAP7_75t_R
make_instance {eco_36822} INVx1_ASAP7_75t_R
make_instance {eco_36826} INVx1_ASAP7_75t_R
make_instance {eco_36829} INVx1_ASAP7_75t_R
make_instance {eco_36832} INVx1_ASAP7_75t_R
make_instance {eco_36835} INVx1_ASAP7_75t_R
make_instance {eco_36838} INVx1_ASAP7_75t_R
make_instance {eco_36841} INVx1_ASAP7_75t_R
make_instance {eco_36844} INVx1_ASAP7_75t_R
make_instance {eco_36851} INVx1_ASAP7_75t_R
make_instance {eco_36856} INVx1_ASAP7_75t_R
make_instance {eco_36861} INVx1_ASAP7_75t_R
make_instance {eco_36864} INVx1_ASAP7_75t_R
make_instance {eco_36870} INVx1_ASAP7_75t_R
make_instance {eco_36873} INVx1_ASAP7_75t_R
make_instance {eco_36876} INVx1_ASAP7_75t_R
make_instance {eco_36879} INVx1_ASAP7_75t_R
make_instance {eco_36882} INVx1_ASAP7_75t_R
make_instance {eco_36885} INVx1_ASAP7_75t_R
make_instance {eco_36888} INVx1_ASAP7_75t_R
make_instance {eco_36891} INVx1_ASAP7_75t_R
make_instance {eco_36894} INVx1_ASAP7_75t_R
make_instance {eco_36989} AND2x2_ASAP7_75t_R
make_instance {eco_36990} INVx1_ASAP7_75t_R
make_instance {eco_36991} INVx1_ASAP7_75t_R
make_instance {eco_36992} AND3x1_ASAP7_75t_R
make_instance {eco_36993} AO21x1_ASAP7_75t_R
make_instance {eco_36994} INVx1_ASAP7_75t_R
make_instance {eco_36995} AO32x1_ASAP7_75t_R
make_instance {eco_36996} INVx1_ASAP7_75t_R
make_instance {eco_36997} AO32x1_ASAP7_75t_R
make_instance {eco_36998} INVx1_ASAP7_75t_R
make_instance {eco_36999} AO32x1_ASAP7_75t_R
make_instance {eco_37000} INVx1_ASAP7_75t_R
make_instance {eco_37001} AND2x2_ASAP7_75t_R
make_instance {eco_37002} AO32x1_ASAP7_75t_R
make_instance {eco_37003} INVx1_ASAP7_75t_R
make_instance {eco_37004} AND2x2_ASAP7_75t_R
make_instance {eco_37005} AO32x1_ASAP7_75t_R
make_instance {eco_37006} INVx1_ASAP7_75t_R
make_instance {eco_37007} AND2x2_ASAP7_75t_R
make_instance {eco_37008} AO32x1_ASAP7_75t_R
make_instance {eco_37009} INVx1_ASAP7_75t_R
make_instance {eco_37010} AND2x2_ASAP7_75t_R
make_instance {eco_37011} AO32x1_ASAP7_75t_R
make_instance {eco_37012} INVx1_ASAP7_75t_R
make_instance {eco_37013} AND2x2_ASAP7_75t_R
make_instance {eco_37014} AO32x1_ASAP7_75t_R
make_instance {eco_37015} INVx1_ASAP7_75t_R
make_instance {eco_37016} AND2x2_ASAP7_75t_R
make_instance {eco_37017} AO32x1_ASAP7_75t_R
make_instance {eco_37018} INVx1_ASAP7_75t_R
make_instance {eco_37019} AND2x2_ASAP7_75t_R
make_instance {eco_37020} AO32x1_ASAP7_75t_R
make_instance {eco_37021} INVx1_ASAP7_75t_R
make_instance {eco_37022} AO32x1_ASAP7_75t_R
make_instance {eco_37023} INVx1_ASAP7_75t_R
make_instance {eco_37024} AND2x2_ASAP7_75t_R
make_instance {eco_37025} AO32x1_ASAP7_75t_R
make_instance {eco_37026} INVx1_ASAP7_75t_R
make_instance {eco_37027} AND2x2_ASAP7_75t_R
make_instance {eco_37028} AO32x1_ASAP7_75t_R
make_instance {eco_37029} INVx1_ASAP7_75t_R
make_instance {eco_37030} AND2x2_ASAP7_75t_R
make_instance {eco_37031} AO32x1_ASAP7_75t_R
make_instance {eco_37032} INVx1_ASAP7_75t_R
make_instance {eco_37033} AND2x2_ASAP7_75t_R
make_instance {eco_37034} AO32x1_ASAP7_75t_R
make_instance {eco_37035} INVx1_ASAP7_75t_R
make_instance {eco_37036} AO32x1_ASAP7_75t_R
make_instance {eco_37037} INVx1_ASAP7_75t_R
make_instance {eco_37038} AND2x2_ASAP7_75t_R
make_instance {eco_37039} AO32x1_ASAP7_75t_R
make_instance {eco_37040} INVx1_ASAP7_75t_R
make_instance {eco_37041} AND2x2_ASAP7_75t_R
make_instance {eco_37042} AO32x1_ASAP7_75t_R
make_instance {eco_37043} INVx1_ASAP7_75t_R
make_instance {eco_37044} AO32x1_ASAP7_75t_R
make_instance {eco_37045} INVx1_ASAP7_75t_R
make_instance {eco_37046} AND2x2_ASAP7_75t_R
make_instance {eco_37047} AO32x1_ASAP7_75t_R
make_instance {eco_37048} OR2x2_ASAP7_75t_R
make_instance {eco_37049} INVx1_ASAP7_75t_R
make_instance {eco_37050} AND2x2_ASAP7_75t_R
make_instance {eco_38134} INVx1_ASAP7_75t_R
make_instance {eco_38146} INVx1_ASAP7_75t_R
make_instance {eco_38155} INVx1_ASAP7_75t_R
make_instance {eco_38162} INVx1_ASAP7_75t_R
make_instance {eco_38172} INVx1_ASAP7_75t_R
make_instance {eco_38189} INVx1_ASAP7_75t_R
make_instance {eco_38259} INVx1_ASAP7_75t_R
make_instance {eco_38268} INVx2_ASAP7_75t_R
make_instance {eco_38270} INVx1_ASAP7_75t_R
make_instance {eco_38272} INVx1_ASAP7_75t_R
make_instance {eco_38274} INVx1_ASAP7_75t_R
make_instance {eco_38278} INVx1_ASAP7_75t_R
make_instance {eco_38282} INVx1_ASAP7_75t_R
make_instance {eco_38284} INVx1_ASAP7_75t_R
make_instance {eco_38286} INVx1_ASAP7_75t_R
make_instance {eco_38290} INVx1_ASAP7_75t_R
make_instance {eco_38294} INVx1_ASAP7_75t_R
make_instance {eco_38296} INVx1_ASAP7_75t_R
make_instance {eco_38647} INVx1_ASAP7_75t_R
make_instance {eco_38701} INVx1_ASAP7_75t_R
make_instance {eco_38712} INVx1_ASAP7_75t_R
make_instance {eco_40196} INVx1_ASAP7_75t_R
make_instance {eco_40406} AO221x1_ASAP7_75t_R
make_instance {eco_40407} OR2x2_ASAP7_75t_R
make_instance {eco_40408} OA21x2_ASAP7_75t_R
make_instance {eco_40409} OA22x2_ASAP7_75t_R
make_instance {eco_40410} AND2x2_ASAP7_75t_R
make_instance {eco_40411} FAx1_ASAP7_75t_R
make_instance {eco_40412} INVx1_ASAP7_75t_R
make_instance {eco_40413} MAJx2_ASAP7_75t_R
make_instance {eco_40414} MAJx2_ASAP7_75t_R
make_instance {eco_40415} AND3x1_ASAP7_75t_R
make_instance {eco_40416} AO32x1_ASAP7_75t_R
make_instance {eco_40417} AO32x1_ASAP7_75t_R
make_instance {eco_40418} AO21x1_ASAP7_75t_R
make_instance {eco_40419} NOR2x1_ASAP7_75t_R
make_instance {eco_40420} FAx1_ASAP7_75t_R
make_instance {eco_40421} FAx1_ASAP7_75t_R
make_instance {eco_40422} OR2x2_ASAP7_75t_R
make_instance {eco_40423} OR2x2_ASAP7_75t_R
make_instance {eco_40424} OA21x2_ASAP7_75t_R
make_instance {eco_40425} OR2x2_ASAP7_75t_R
make_instance {eco_40426} OA21x2_ASAP7_75t_R
make_instance {eco_40427} OR2x2_ASAP7_75t_R
make_instance {eco_40428} OA21x2_ASAP7_75t_R
make_instance {eco_40429} AO32x1_ASAP7_75t_R
make_instance {eco_40430} AO32x1_ASAP7_75t_R
make_instance {eco_40431} AND2x2_ASAP7_75t_R
make_instance {eco_40432} AO221x1_ASAP7_75t_R
make_instance {eco_40433} AO21x1_ASAP7_75t_R
make_instance {eco_40434} FAx1_ASAP7_75t_R
make_instance {eco_40435} INVx1_ASAP7_75t_R
make_instance {eco_40436} INVx1_ASAP7_75t_R
make_instance {eco_40437} AO221x1_ASAP7_75t_R
make_instance {eco_40438} AND2x2_ASAP7_75t_R
make_instance {eco_40439} AO21x1_ASAP7_75t_R
make_instance {eco_40440} OR2x2_ASAP7_75t_R
make_instance {eco_40441} OA21x2_ASAP7_75t_R
make_instance {eco_40442} AO32x1_ASAP7_75t_R
make_instance {eco_40443} OA21x2_ASAP7_75t_R
make_instance {eco_40444} AO32x1_ASAP7_75t_R
make_instance {eco_40445} AO331x1_ASAP7_75t_R
make_instance {eco_40446} INVx1_ASAP7_75t_R
make_instance {eco_40447} MAJx2_ASAP7_75t_R
make_instance {eco_40448} INVx1_ASAP7_75t_R
make_instance {eco_40449} INVx1_ASAP7_75t_R
make_instance {eco_40450} AO221x1_ASAP7_75t_R
make_instance {eco_40451} OA332x1_ASAP7_75t_R
make_instance {eco_40452} NAND2x1_ASAP7_75t_R
make_instance {eco_40453} AO21x1_ASAP7_75t_R
make_instance {eco_40454} INVx1_ASAP7_75t_R
make_instance {eco_40455} OR3x1_ASAP7_75t_R
make_instance {eco_40456} AND2x2_ASAP7_75t_R
make_instance {eco_40457} AO21x1_ASAP7_75t_R
make_instance {eco_40458} AO21x1_ASAP7_75t_R
make_instance {eco_40459} AOI21x1_ASAP7_75t_R
make_instance {eco_40460} INVx1_ASAP7_75t_R
make_instance {eco_40461} INVx1_ASAP7_75t_R
make_instance {eco_40462} AOI21x1_ASAP7_75t_R
make_instance {eco_40463} OA33x2_ASAP7_75t_R
make_instance {eco_40464} OA331x1_ASAP7_75t_R
make_instance {eco_40465} OAI21x1_ASAP7_75t_R
make_instance {eco_40466} FAx1_ASAP7_75t_R
make_instance {eco_40467} AND2x2_ASAP7_75t_R
make_instance {eco_40468} AO21x1_ASAP7_75t_R
make_instance {eco_40469} OR2x2_ASAP7_75t_R
make_instance {eco_40470} OAI21x1_ASAP7_75t_R
make_instance {eco_40471} AO21x1_ASAP7_75t_R
make_instance {eco_40472} AO221x1_ASAP7_75t_R
make_instance {eco_40473} FAx1_ASAP7_75t_R
make_instance {eco_40474} FAx1_ASAP7_75t_R
make_instance {eco_40475} OR2x2_ASAP7_75t_R
make_instance {eco_40476} OA21x2_ASAP7_75t_R
make_instance {eco_40477} FAx1_ASAP7_75t_R
make_instance {eco_40478} NAND2x1_ASAP7_75t_R
make_instance {eco_40479} FAx1_ASAP7_75t_R
make_instance {eco_40480} OR2x2_ASAP7_75t_R
make_instance {eco_40481} OA332x1_ASAP7_75t_R
make_instance {eco_40482} FAx1_ASAP7_75t_R
make_instance {eco_40483} FAx1_ASAP7_75t_R
make_instance {eco_40484} OR2x2_ASAP7_75t_R
make_instance {eco_40485} NAND2x1_ASAP7_75t_R
make_instance {eco_40486} OR2x2_ASAP7_75t_R
make_instance {eco_40487} OA332x1_ASAP7_75t_R
make_instance {eco_40488} FAx1_ASAP7_75t_R
make_instance {eco_40489} FAx1_ASAP7_75t_R
make_instance {eco_40490} OR2x2_ASAP7_75t_R
make_instance {eco_40491} OR2x2_ASAP7_75t_R
make_instance {eco_40492} OR2x2_ASAP7_75t_R
make_instance {eco_40493} OA332x1_ASAP7_75t_R
make_instance {eco_40494} NAND2x1_ASAP7_75t_R
make_instance {eco_40495} OA332x1_ASAP7_75t_R
make_instance {eco_40496} OA332x1_ASAP7_75t_R
make_instance {eco_40497} NAND2x1_ASAP7_75t_R
make_instance {eco_40498} OA222x2_ASAP7_75t_R
make_instance {eco_40499} OA332x1_ASAP7_75t_R
make_instance {eco_40500} AND4x1_ASAP7_75t_R
make_instance {eco_40501} OA21x2_ASAP7_75t_R
make_instance {eco_40502} INVx1_ASAP7_75t_R
make_instance {eco_40503} INVx1_ASAP7_75t_R
make_instance {eco_40504} AO221x1_ASAP7_75t_R
make_instance {eco_40505} OA332x1_ASAP7_75t_R
make_instance {eco_40506} AO32x1_ASAP7_75t_R
make_instance {eco_40507} INVx1_ASAP7_75t_R
make_instance {eco_40508} AO221x1_ASAP7_75t_R
make_instance {eco_40509} OA332x1_ASAP7_75t_R
make_instance {eco_40510} AND4x1_ASAP7_75t_R
make_instance {eco_40511} OA332x1_ASAP7_75t_R
make_instance {eco_40512} AND4x1_ASAP7_75t_R
make_instance {eco_40513} OA21x2_ASAP7_75t_R
make_instance {eco_40514} INVx1_ASAP7_75t_R
make_instance {eco_40515} INVx1_ASAP7_75t_R
make_instance {eco_40516} AO221x1_ASAP7_75t_R
make_instance {eco_40517} OR2x2_ASAP7_75t_R
make_instance {eco_40518} AO221x1_ASAP7_75t_R
make_instance {eco_40519} AND5x1_ASAP7_75t_R
make_instance {eco_40520} AO21x1_ASAP7_75t_R
make_instance {eco_40521} OR2x2_ASAP7_75t_R
make_instance {eco_40522} OA332x1_ASAP7_75t_R
make_instance {eco_40523} OA21x2_ASAP7_75t_R
make_instance {eco_40524} FAx1_ASAP7_75t_R
make_instance {eco_40525} AND3x1_ASAP7_75t_R
make_instance {eco_40526} INVx1_ASAP7_75t_R
make_instance {eco_40527} OA22x2_ASAP7_75t_R
make_instance {eco_40528} AO32x1_ASAP7_75t_R
make_instance {eco_40529} INVx3_ASAP7_75t_R
make_instance {eco_40530} NOR2x1_ASAP7_75t_R
make_instance {eco_40531} NOR2x1_ASAP7_75t_R
make_instance {eco_40532} NOR2x1_ASAP7_75t_R
make_instance {eco_40533} NOR2x1_ASAP7_75t_R
make_instance {eco_40534} NOR2x1_ASAP7_75t_R
make_instance {eco_40535} NOR2x1_ASAP7_75t_R
make_instance {eco_40536} NOR2x1_ASAP7_75t_R
make_instance {eco_40537} NOR2x1_ASAP7_75t_R
make_instance {eco_40538} NOR2x1_ASAP7_75t_R
make_instance {eco_40539} NOR2x1_ASAP7_75t_R
make_instance {eco_40540} NOR2x1_ASAP7_75t_R
make_instance {eco_40541} NOR2x1_ASAP7_75t_R
make_instance {eco_40542} NOR2x1_ASAP7_75t_R
make_instance {eco_40543} NOR2x1_ASAP7_75t_R
make_instance {eco_40544} NOR2x1_ASAP7_75t_R
make_instance {eco_40545} NOR2x1_ASAP7_75t_R
make_instance {eco_40546} NOR2x1_ASAP7_75t_R
make_instance {eco_40547} NOR2x1_ASAP7_75t_R
make_instance {eco_40548} NOR2x1_ASAP7_75t_R
make_instance {eco_40549} NOR2x1_ASAP7_75t_R
make_instance {eco_40550} AND3x1_ASAP7_75t_R
make_instance {eco_40853} OA211x2_ASAP7_75t_R
make_instance {eco_40854} AO32x1_ASAP7_75t_R
make_instance {eco_40855} OA332x1_ASAP7_75t_R
make_instance {eco_40856} AO32x1_ASAP7_75t_R
make_instance {eco_40857} OA332x1_ASAP7_75t_R
make_instance {eco_40858} AO32x1_ASAP7_75t_R
make_instance {eco_40859} OA332x1_ASAP7_75t_R
make_instance {eco_40860} AO32x1_ASAP7_75t_R
make_instance {eco_40861} OA222x2_ASAP7_75t_R
make_instance {eco_40862} AO32x1_ASAP7_75t_R
make_instance {eco_40863} OA332x1_ASAP7_75t_R
make_instance {eco_40864} AO32x1_ASAP7_75t_R
make_instance {eco_40865} OA332x1_ASAP7_75t_R
make_instance {eco_40866} AO32x1_ASAP7_75t_R
make_instance {eco_40867} OA332x1_ASAP7_75t_R
make_instance {eco_40868} AO32x1_ASAP7_75t_R
make_instance {eco_40869} OA332x1_ASAP7_75t_R
make_instance {eco_40870} AO32x1_ASAP7_75t_R
make_instance {eco_40871} OA222x2_ASAP7_75t_R
make_instance {eco_40872} AO221x1_ASAP7_75t_R
make_instance {eco_40873} AND4x1_ASAP7_75t_R
make_instance {eco_40874} AND5x1_ASAP7_75t_R
make_instance {eco_40875} AND3x1_ASAP7_75t_R
make_instance {eco_40876} AND5x1_ASAP7_75t_R
make_instance {eco_40877} AND4x1_ASAP7_75t_R
make_instance {eco_40878} AND5x1_ASAP7_75t_R
make_instance {eco_40879} AOI21x1_ASAP7_75t_R
make_instance {eco_40880} AO221x1_ASAP7_75t_R
make_instance {eco_40881} NOR2x1_ASAP7_75t_R
make_instance {eco_40882} AO32x1_ASAP7_75t_R
make_instance {eco_40898} AND5x1_ASAP7_75t_R
make_instance {u_ring_watermark.above$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[0\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[10\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[11\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[12\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[13\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[14\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[15\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[16\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[17\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[18\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[19\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[1\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[20\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[2\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[3\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[4\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[5\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[6\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[7\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[8\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.fill\[9\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[0\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[10\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[11\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[12\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[13\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[14\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[15\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[16\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[17\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[18\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[19\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[1\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[20\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[2\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[3\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[4\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[5\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[6\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[7\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[8\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level\[9\]$_DFFE_PP_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.level_write$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[0\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[10\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[11\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[12\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[13\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[14\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[15\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[16\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[17\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[18\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[19\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[1\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[20\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[2\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[3\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[4\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[5\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[6\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[7\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[8\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.read_data\[9\]$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {u_ring_watermark.u_register_gate.u_icg} ICGx1_ASAP7_75t_R
make_instance {u_ring_watermark.watermark_event$_DFF_P_} SDFHx1_ASAP7_75t_R
make_instance {eco_access_rdata_0_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_0_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_1_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_1_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_2_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_2_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_3_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_3_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_4_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_4_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_5_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_5_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_6_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_6_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_7_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_7_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_8_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_8_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_9_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_9_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_10_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_10_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_11_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_11_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_12_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_12_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_13_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_13_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_14_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_14_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_15_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_15_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_16_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_16_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_17_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_17_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_18_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_18_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_19_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_19_or} OR2x2_ASAP7_75t_R
make_instance {eco_access_rdata_20_read} NOR3x1_ASAP7_75t_R
make_instance {eco_access_rdata_20_or} OR2x2_ASAP7_75t_R

# connections
connect_pin {rst_n} {eco_34655/A}
connect_pin {test_mode} {eco_34655/B}
connect_pin {eco_16346} {eco_34655/Y}
connect_pin {_01608_} {eco_34656/A1}
connect_pin {test_mode} {eco_34656/A2}
connect_pin {eco_16346} {eco_34656/B}
connect_pin {eco_16347} {eco_34656/Y}
connect_pin {eco_16347} {eco_34657/A}
connect_pin {eco_16348} {eco_34657/Y}
connect_pin {eco_16347} {eco_34660/A}
connect_pin {eco_16351} {eco_34660/Y}
connect_pin {_01640_} {eco_35161/A}
connect_pin {eco_16853} {eco_35161/Y}
connect_pin {_01412_} {eco_35162/A}
connect_pin {_01413_} {eco_35162/B}
connect_pin {eco_16854} {eco_35162/Y}
connect_pin {eco_16854} {eco_35166/A}
connect_pin {_01410_} {eco_35166/B}
connect_pin {_01411_} {eco_35166/C}
connect_pin {eco_16858} {eco_35166/Y}
connect_pin {_01408_} {eco_35168/A}
connect_pin {eco_16860} {eco_35168/Y}
connect_pin {_01407_} {eco_35169/A}
connect_pin {eco_16861} {eco_35169/Y}
connect_pin {_01406_} {eco_35170/A}
connect_pin {eco_16861} {eco_35170/B}
connect_pin {eco_16862} {eco_35170/Y}
connect_pin {eco_16860} {eco_35171/A}
connect_pin {eco_16862} {eco_35171/B}
connect_pin {_01409_} {eco_35171/C}
connect_pin {eco_16863} {eco_35171/Y}
connect_pin {_01416_} {eco_35172/A}
connect_pin {_01419_} {eco_35172/B}
connect_pin {_01418_} {eco_35172/C}
connect_pin {_01414_} {eco_35172/D}
connect_pin {_01415_} {eco_35172/E}
connect_pin {eco_16864} {eco_35172/Y}
connect_pin {eco_16864} {eco_35173/A}
connect_pin {_01417_} {eco_35173/B}
connect_pin {eco_16865} {eco_35173/Y}
connect_pin {eco_16348} {eco_35192/A}
connect_pin {eco_16884} {eco_35192/Y}
connect_pin {eco_16884} {eco_35193/A}
connect_pin {eco_16853} {eco_35193/B}
connect_pin {eco_16885} {eco_35193/Y}
connect_pin {eco_01711} {eco_35198/A}
connect_pin {eco_16890} {eco_35198/Y}
connect_pin {eco_16885} {eco_35199/A}
connect_pin {eco_16890} {eco_35199/B}
connect_pin {eco_16891} {eco_35199/Y}
connect_pin {eco_16347} {eco_35292/A}
connect_pin {eco_16984} {eco_35292/Y}
connect_pin {eco_00353} {eco_36425/A}
connect_pin {eco_18121} {eco_36425/Y}
connect_pin {_01410_} {eco_36426/A}
connect_pin {eco_18122} {eco_36426/Y}
connect_pin {eco_18122} {eco_36427/A}
connect_pin {_01411_} {eco_36427/B}
connect_pin {eco_16854} {eco_36427/C}
connect_pin {eco_18123} {eco_36427/Y}
connect_pin {eco_16853} {eco_36428/A}
connect_pin {_01639_} {eco_36428/B}
connect_pin {eco_16348} {eco_36428/C}
connect_pin {eco_18124} {eco_36428/Y}
connect_pin {eco_16865} {eco_36429/A}
connect_pin {eco_18124} {eco_36429/B}
connect_pin {eco_16863} {eco_36429/C}
connect_pin {eco_18123} {eco_36429/D}
connect_pin {eco_18125} {eco_36429/Y}
connect_pin {eco_18121} {eco_36430/A}
connect_pin {eco_18125} {eco_36430/B}
connect_pin {eco_18126} {eco_36430/Y}
connect_pin {eco_00354} {eco_36431/A}
connect_pin {eco_18127} {eco_36431/Y}
connect_pin {eco_18127} {eco_36432/A}
connect_pin {eco_18125} {eco_36432/B}
connect_pin {eco_18128} {eco_36432/Y}
connect_pin {eco_00355} {eco_36433/A}
connect_pin {eco_18129} {eco_36433/Y}
connect_pin {eco_18129} {eco_36434/A}
connect_pin {eco_18125} {eco_36434/B}
connect_pin {eco_18130} {eco_36434/Y}
connect_pin {_01407_} {eco_36435/A}
connect_pin {_01406_} {eco_36435/B}
connect_pin {eco_18131} {eco_36435/Y}
connect_pin {eco_16860} {eco_36436/A}
connect_pin {_01409_} {eco_36436/B}
connect_pin {eco_18131} {eco_36436/C}
connect_pin {eco_18132} {eco_36436/Y}
connect_pin {eco_16858} {eco_36437/A}
connect_pin {eco_18132} {eco_36437/B}
connect_pin {eco_16865} {eco_36437/C}
connect_pin {eco_18133} {eco_36437/Y}
connect_pin {eco_01704} {eco_36438/A}
connect_pin {eco_18134} {eco_36438/Y}
connect_pin {eco_00356} {eco_36439/A}
connect_pin {eco_18135} {eco_36439/Y}
connect_pin {eco_18124} {eco_36440/A1}
connect_pin {eco_18133} {eco_36440/A2}
connect_pin {eco_18134} {eco_36440/A3}
connect_pin {eco_18135} {eco_36440/B1}
connect_pin {eco_18125} {eco_36440/B2}
connect_pin {eco_18136} {eco_36440/Y}
connect_pin {eco_00357} {eco_36441/A}
connect_pin {eco_18137} {eco_36441/Y}
connect_pin {eco_18137} {eco_36442/A}
connect_pin {eco_18125} {eco_36442/B}
connect_pin {eco_18138} {eco_36442/Y}
connect_pin {eco_00358} {eco_36443/A}
connect_pin {eco_18139} {eco_36443/Y}
connect_pin {eco_18139} {eco_36444/A}
connect_pin {eco_18125} {eco_36444/B}
connect_pin {eco_18140} {eco_36444/Y}
connect_pin {eco_00359} {eco_36445/A}
connect_pin {eco_18141} {eco_36445/Y}
connect_pin {eco_18141} {eco_36446/A}
connect_pin {eco_18125} {eco_36446/B}
connect_pin {eco_18142} {eco_36446/Y}
connect_pin {_01406_} {eco_36447/A}
connect_pin {eco_18143} {eco_36447/Y}
connect_pin {eco_16858} {eco_36448/A}
connect_pin {eco_18143} {eco_36448/B}
connect_pin {eco_16861} {eco_36448/C}
connect_pin {eco_18144} {eco_36448/Y}
connect_pin {_01408_} {eco_36450/A}
connect_pin {_01409_} {eco_36450/B}
connect_pin {eco_18146} {eco_36450/Y}
connect_pin {eco_18146} {eco_36451/A}
connect_pin {eco_18144} {eco_36451/B}
connect_pin {eco_16865} {eco_36451/C}
connect_pin {eco_18147} {eco_36451/Y}
connect_pin {eco_01705} {eco_36453/A}
connect_pin {eco_18149} {eco_36453/Y}
connect_pin {eco_00360} {eco_36454/A}
connect_pin {eco_18150} {eco_36454/Y}
connect_pin {eco_18124} {eco_36455/A1}
connect_pin {eco_18147} {eco_36455/A2}
connect_pin {eco_18149} {eco_36455/A3}
connect_pin {eco_18150} {eco_36455/B1}
connect_pin {eco_18125} {eco_36455/B2}
connect_pin {eco_18151} {eco_36455/Y}
connect_pin {eco_00361} {eco_36456/A}
connect_pin {eco_18152} {eco_36456/Y}
connect_pin {eco_18152} {eco_36457/A}
connect_pin {eco_18125} {eco_36457/B}
connect_pin {eco_18153} {eco_36457/Y}
connect_pin {eco_00362} {eco_36458/A}
connect_pin {eco_18154} {eco_36458/Y}
connect_pin {eco_18154} {eco_36459/A}
connect_pin {eco_18125} {eco_36459/B}
connect_pin {eco_18155} {eco_36459/Y}
connect_pin {eco_00363} {eco_36460/A}
connect_pin {eco_18156} {eco_36460/Y}
connect_pin {eco_18156} {eco_36461/A}
connect_pin {eco_18125} {eco_36461/B}
connect_pin {eco_18157} {eco_36461/Y}
connect_pin {eco_00364} {eco_36462/A}
connect_pin {eco_18158} {eco_36462/Y}
connect_pin {eco_18158} {eco_36463/A}
connect_pin {eco_18125} {eco_36463/B}
connect_pin {eco_18159} {eco_36463/Y}
connect_pin {eco_00365} {eco_36464/A}
connect_pin {eco_18160} {eco_36464/Y}
connect_pin {eco_18160} {eco_36465/A}
connect_pin {eco_18125} {eco_36465/B}
connect_pin {eco_18161} {eco_36465/Y}
connect_pin {eco_00366} {eco_36466/A}
connect_pin {eco_18162} {eco_36466/Y}
connect_pin {eco_18162} {eco_36467/A}
connect_pin {eco_18125} {eco_36467/B}
connect_pin {eco_18163} {eco_36467/Y}
connect_pin {eco_00367} {eco_36468/A}
connect_pin {eco_18164} {eco_36468/Y}
connect_pin {eco_18164} {eco_36469/A}
connect_pin {eco_18125} {eco_36469/B}
connect_pin {eco_18165} {eco_36469/Y}
connect_pin {eco_00368} {eco_36470/A}
connect_pin {eco_18166} {eco_36470/Y}
connect_pin {eco_18166} {eco_36471/A}
connect_pin {eco_18125} {eco_36471/B}
connect_pin {eco_18167} {eco_36471/Y}
connect_pin {eco_00369} {eco_36472/A}
connect_pin {eco_18168} {eco_36472/Y}
connect_pin {eco_18168} {eco_36473/A}
connect_pin {eco_18125} {eco_36473/B}
connect_pin {eco_18169} {eco_36473/Y}
connect_pin {eco_00370} {eco_36474/A}
connect_pin {eco_18170} {eco_36474/Y}
connect_pin {eco_18170} {eco_36475/A}
connect_pin {eco_18125} {eco_36475/B}
connect_pin {eco_18171} {eco_36475/Y}
connect_pin {eco_00371} {eco_36476/A}
connect_pin {eco_18172} {eco_36476/Y}
connect_pin {eco_18172} {eco_36477/A}
connect_pin {eco_18125} {eco_36477/B}
connect_pin {eco_18173} {eco_36477/Y}
connect_pin {eco_00372} {eco_36478/A}
connect_pin {eco_18174} {eco_36478/Y}
connect_pin {eco_18174} {eco_36479/A}
connect_pin {eco_18125} {eco_36479/B}
connect_pin {eco_18175} {eco_36479/Y}
connect_pin {eco_00373} {eco_36480/A}
connect_pin {eco_18176} {eco_36480/Y}
connect_pin {eco_18176} {eco_36481/A}
connect_pin {eco_18125} {eco_36481/B}
connect_pin {eco_18177} {eco_36481/Y}
connect_pin {_00776_} {eco_36822/A}
connect_pin {eco_18518} {eco_36822/Y}
connect_pin {_00777_} {eco_36826/A}
connect_pin {eco_18522} {eco_36826/Y}
connect_pin {_00778_} {eco_36829/A}
connect_pin {eco_18525} {eco_36829/Y}
connect_pin {_00779_} {eco_36832/A}
connect_pin {eco_18528} {eco_36832/Y}
connect_pin {_00780_} {eco_36835/A}
connect_pin {eco_18531} {eco_36835/Y}
connect_pin {_00781_} {eco_36838/A}
connect_pin {eco_18534} {eco_36838/Y}
connect_pin {_00782_} {eco_36841/A}
connect_pin {eco_18537} {eco_36841/Y}
connect_pin {_00783_} {eco_36844/A}
connect_pin {eco_18540} {eco_36844/Y}
connect_pin {_00784_} {eco_36851/A}
connect_pin {eco_18547} {eco_36851/Y}
connect_pin {_00785_} {eco_36856/A}
connect_pin {eco_18552} {eco_36856/Y}
connect_pin {_00786_} {eco_36861/A}
connect_pin {eco_18557} {eco_36861/Y}
connect_pin {_00807_} {eco_36864/A}
connect_pin {eco_18560} {eco_36864/Y}
connect_pin {_00787_} {eco_36870/A}
connect_pin {eco_18566} {eco_36870/Y}
connect_pin {_00808_} {eco_36873/A}
connect_pin {eco_18569} {eco_36873/Y}
connect_pin {_00788_} {eco_36876/A}
connect_pin {eco_18572} {eco_36876/Y}
connect_pin {_00809_} {eco_36879/A}
connect_pin {eco_18575} {eco_36879/Y}
connect_pin {_00789_} {eco_36882/A}
connect_pin {eco_18578} {eco_36882/Y}
connect_pin {_00810_} {eco_36885/A}
connect_pin {eco_18581} {eco_36885/Y}
connect_pin {_00790_} {eco_36888/A}
connect_pin {eco_18584} {eco_36888/Y}
connect_pin {_00811_} {eco_36891/A}
connect_pin {eco_18587} {eco_36891/Y}
connect_pin {_00791_} {eco_36894/A}
connect_pin {eco_18590} {eco_36894/Y}
connect_pin {eco_01711} {eco_36989/A}
connect_pin {eco_16351} {eco_36989/B}
connect_pin {eco_18685} {eco_36989/Y}
connect_pin {_00884_} {eco_36990/A}
connect_pin {eco_18686} {eco_36990/Y}
connect_pin {eco_18685} {eco_36991/A}
connect_pin {eco_18687} {eco_36991/Y}
connect_pin {eco_16351} {eco_36992/A}
connect_pin {eco_18686} {eco_36992/B}
connect_pin {eco_18687} {eco_36992/C}
connect_pin {eco_18688} {eco_36992/Y}
connect_pin {eco_18121} {eco_36993/A1}
connect_pin {eco_18685} {eco_36993/A2}
connect_pin {eco_18688} {eco_36993/B}
connect_pin {eco_18689} {eco_36993/Y}
connect_pin {_00885_} {eco_36994/A}
connect_pin {eco_18690} {eco_36994/Y}
connect_pin {eco_16984} {eco_36995/A1}
connect_pin {eco_18690} {eco_36995/A2}
connect_pin {eco_16890} {eco_36995/A3}
connect_pin {eco_18127} {eco_36995/B1}
connect_pin {eco_18685} {eco_36995/B2}
connect_pin {eco_18691} {eco_36995/Y}
connect_pin {_00886_} {eco_36996/A}
connect_pin {eco_18692} {eco_36996/Y}
connect_pin {eco_16984} {eco_36997/A1}
connect_pin {eco_18692} {eco_36997/A2}
connect_pin {eco_16890} {eco_36997/A3}
connect_pin {eco_18129} {eco_36997/B1}
connect_pin {eco_18685} {eco_36997/B2}
connect_pin {eco_18693} {eco_36997/Y}
connect_pin {_00887_} {eco_36998/A}
connect_pin {eco_18694} {eco_36998/Y}
connect_pin {eco_16984} {eco_36999/A1}
connect_pin {eco_18694} {eco_36999/A2}
connect_pin {eco_16890} {eco_36999/A3}
connect_pin {eco_18135} {eco_36999/B1}
connect_pin {eco_18685} {eco_36999/B2}
connect_pin {eco_18695} {eco_36999/Y}
connect_pin {_00888_} {eco_37000/A}
connect_pin {eco_18696} {eco_37000/Y}
connect_pin {eco_18696} {eco_37001/A}
connect_pin {eco_16348} {eco_37001/B}
connect_pin {eco_18697} {eco_37001/Y}
connect_pin {eco_18687} {eco_37002/A1}
connect_pin {eco_18697} {eco_37002/A2}
connect_pin {eco_18697} {eco_37002/A3}
connect_pin {eco_18137} {eco_37002/B1}
connect_pin {eco_18685} {eco_37002/B2}
connect_pin {eco_18698} {eco_37002/Y}
connect_pin {_00889_} {eco_37003/A}
connect_pin {eco_18699} {eco_37003/Y}
connect_pin {eco_18699} {eco_37004/A}
connect_pin {eco_16348} {eco_37004/B}
connect_pin {eco_18700} {eco_37004/Y}
connect_pin {eco_18139} {eco_37005/A1}
connect_pin {eco_18685} {eco_37005/A2}
connect_pin {eco_18685} {eco_37005/A3}
connect_pin {eco_16890} {eco_37005/B1}
connect_pin {eco_18700} {eco_37005/B2}
connect_pin {eco_18701} {eco_37005/Y}
connect_pin {_00890_} {eco_37006/A}
connect_pin {eco_18702} {eco_37006/Y}
connect_pin {eco_18702} {eco_37007/A}
connect_pin {eco_16351} {eco_37007/B}
connect_pin {eco_18703} {eco_37007/Y}
connect_pin {eco_18141} {eco_37008/A1}
connect_pin {eco_18685} {eco_37008/A2}
connect_pin {eco_18685} {eco_37008/A3}
connect_pin {eco_16890} {eco_37008/B1}
connect_pin {eco_18703} {eco_37008/B2}
connect_pin {eco_18704} {eco_37008/Y}
connect_pin {_00891_} {eco_37009/A}
connect_pin {eco_18705} {eco_37009/Y}
connect_pin {eco_18705} {eco_37010/A}
connect_pin {eco_16351} {eco_37010/B}
connect_pin {eco_18706} {eco_37010/Y}
connect_pin {eco_18150} {eco_37011/A1}
connect_pin {eco_18685} {eco_37011/A2}
connect_pin {eco_18685} {eco_37011/A3}
connect_pin {eco_16890} {eco_37011/B1}
connect_pin {eco_18706} {eco_37011/B2}
connect_pin {eco_18707} {eco_37011/Y}
connect_pin {_00892_} {eco_37012/A}
connect_pin {eco_18708} {eco_37012/Y}
connect_pin {eco_18708} {eco_37013/A}
connect_pin {eco_16351} {eco_37013/B}
connect_pin {eco_18709} {eco_37013/Y}
connect_pin {eco_18687} {eco_37014/A1}
connect_pin {eco_18709} {eco_37014/A2}
connect_pin {eco_18709} {eco_37014/A3}
connect_pin {eco_18152} {eco_37014/B1}
connect_pin {eco_18685} {eco_37014/B2}
connect_pin {eco_18710} {eco_37014/Y}
connect_pin {_00893_} {eco_37015/A}
connect_pin {eco_18711} {eco_37015/Y}
connect_pin {eco_18711} {eco_37016/A}
connect_pin {eco_16351} {eco_37016/B}
connect_pin {eco_18712} {eco_37016/Y}
connect_pin {eco_18687} {eco_37017/A1}
connect_pin {eco_18712} {eco_37017/A2}
connect_pin {eco_18712} {eco_37017/A3}
connect_pin {eco_18154} {eco_37017/B1}
connect_pin {eco_18685} {eco_37017/B2}
connect_pin {eco_18713} {eco_37017/Y}
connect_pin {_00894_} {eco_37018/A}
connect_pin {eco_18714} {eco_37018/Y}
connect_pin {eco_18714} {eco_37019/A}
connect_pin {eco_16351} {eco_37019/B}
connect_pin {eco_18715} {eco_37019/Y}
connect_pin {eco_18156} {eco_37020/A1}
connect_pin {eco_18685} {eco_37020/A2}
connect_pin {eco_18685} {eco_37020/A3}
connect_pin {eco_16890} {eco_37020/B1}
connect_pin {eco_18715} {eco_37020/B2}
connect_pin {eco_18716} {eco_37020/Y}
connect_pin {_00895_} {eco_37021/A}
connect_pin {eco_18717} {eco_37021/Y}
connect_pin {eco_16984} {eco_37022/A1}
connect_pin {eco_18717} {eco_37022/A2}
connect_pin {eco_16890} {eco_37022/A3}
connect_pin {eco_18158} {eco_37022/B1}
connect_pin {eco_18685} {eco_37022/B2}
connect_pin {eco_18718} {eco_37022/Y}
connect_pin {_00896_} {eco_37023/A}
connect_pin {eco_18719} {eco_37023/Y}
connect_pin {eco_18719} {eco_37024/A}
connect_pin {eco_16351} {eco_37024/B}
connect_pin {eco_18720} {eco_37024/Y}
connect_pin {eco_16890} {eco_37025/A1}
connect_pin {eco_18720} {eco_37025/A2}
connect_pin {eco_18720} {eco_37025/A3}
connect_pin {eco_18160} {eco_37025/B1}
connect_pin {eco_18685} {eco_37025/B2}
connect_pin {eco_18721} {eco_37025/Y}
connect_pin {_00897_} {eco_37026/A}
connect_pin {eco_18722} {eco_37026/Y}
connect_pin {eco_18722} {eco_37027/A}
connect_pin {eco_16348} {eco_37027/B}
connect_pin {eco_18723} {eco_37027/Y}
connect_pin {eco_18162} {eco_37028/A1}
connect_pin {eco_18685} {eco_37028/A2}
connect_pin {eco_18685} {eco_37028/A3}
connect_pin {eco_16890} {eco_37028/B1}
connect_pin {eco_18723} {eco_37028/B2}
connect_pin {eco_18724} {eco_37028/Y}
connect_pin {_00898_} {eco_37029/A}
connect_pin {eco_18725} {eco_37029/Y}
connect_pin {eco_18725} {eco_37030/A}
connect_pin {eco_16984} {eco_37030/B}
connect_pin {eco_18726} {eco_37030/Y}
connect_pin {eco_18687} {eco_37031/A1}
connect_pin {eco_18726} {eco_37031/A2}
connect_pin {eco_18726} {eco_37031/A3}
connect_pin {eco_18164} {eco_37031/B1}
connect_pin {eco_18685} {eco_37031/B2}
connect_pin {eco_18727} {eco_37031/Y}
connect_pin {_00899_} {eco_37032/A}
connect_pin {eco_18728} {eco_37032/Y}
connect_pin {eco_18728} {eco_37033/A}
connect_pin {eco_16351} {eco_37033/B}
connect_pin {eco_18729} {eco_37033/Y}
connect_pin {eco_16890} {eco_37034/A1}
connect_pin {eco_18729} {eco_37034/A2}
connect_pin {eco_18729} {eco_37034/A3}
connect_pin {eco_18166} {eco_37034/B1}
connect_pin {eco_18685} {eco_37034/B2}
connect_pin {eco_18730} {eco_37034/Y}
connect_pin {_00900_} {eco_37035/A}
connect_pin {eco_18731} {eco_37035/Y}
connect_pin {eco_16984} {eco_37036/A1}
connect_pin {eco_18731} {eco_37036/A2}
connect_pin {eco_16890} {eco_37036/A3}
connect_pin {eco_18168} {eco_37036/B1}
connect_pin {eco_18685} {eco_37036/B2}
connect_pin {eco_18732} {eco_37036/Y}
connect_pin {_00901_} {eco_37037/A}
connect_pin {eco_18733} {eco_37037/Y}
connect_pin {eco_18733} {eco_37038/A}
connect_pin {eco_16351} {eco_37038/B}
connect_pin {eco_18734} {eco_37038/Y}
connect_pin {eco_18687} {eco_37039/A1}
connect_pin {eco_18734} {eco_37039/A2}
connect_pin {eco_18734} {eco_37039/A3}
connect_pin {eco_18170} {eco_37039/B1}
connect_pin {eco_18685} {eco_37039/B2}
connect_pin {eco_18735} {eco_37039/Y}
connect_pin {_00902_} {eco_37040/A}
connect_pin {eco_18736} {eco_37040/Y}
connect_pin {eco_18736} {eco_37041/A}
connect_pin {eco_16984} {eco_37041/B}
connect_pin {eco_18737} {eco_37041/Y}
connect_pin {eco_16890} {eco_37042/A1}
connect_pin {eco_18737} {eco_37042/A2}
connect_pin {eco_18737} {eco_37042/A3}
connect_pin {eco_18172} {eco_37042/B1}
connect_pin {eco_18685} {eco_37042/B2}
connect_pin {eco_18738} {eco_37042/Y}
connect_pin {_00903_} {eco_37043/A}
connect_pin {eco_18739} {eco_37043/Y}
connect_pin {eco_16351} {eco_37044/A1}
connect_pin {eco_18739} {eco_37044/A2}
connect_pin {eco_16890} {eco_37044/A3}
connect_pin {eco_18174} {eco_37044/B1}
connect_pin {eco_18685} {eco_37044/B2}
connect_pin {eco_18740} {eco_37044/Y}
connect_pin {_00904_} {eco_37045/A}
connect_pin {eco_18741} {eco_37045/Y}
connect_pin {eco_18741} {eco_37046/A}
connect_pin {eco_16351} {eco_37046/B}
connect_pin {eco_18742} {eco_37046/Y}
connect_pin {eco_18687} {eco_37047/A1}
connect_pin {eco_18742} {eco_37047/A2}
connect_pin {eco_18742} {eco_37047/A3}
connect_pin {eco_18176} {eco_37047/B1}
connect_pin {eco_18685} {eco_37047/B2}
connect_pin {eco_18743} {eco_37047/Y}
connect_pin {_01639_} {eco_37048/A}
connect_pin {_01640_} {eco_37048/B}
connect_pin {eco_18744} {eco_37048/Y}
connect_pin {eco_18744} {eco_37049/A}
connect_pin {eco_18745} {eco_37049/Y}
connect_pin {eco_18745} {eco_37050/A}
connect_pin {eco_18133} {eco_37050/B}
connect_pin {eco_18746} {eco_37050/Y}
connect_pin {_00771_} {eco_38134/A}
connect_pin {eco_19838} {eco_38134/Y}
connect_pin {_00952_} {eco_38146/A}
connect_pin {eco_19851} {eco_38146/Y}
connect_pin {_00773_} {eco_38155/A}
connect_pin {eco_19860} {eco_38155/Y}
connect_pin {_00774_} {eco_38162/A}
connect_pin {eco_19868} {eco_38162/Y}
connect_pin {_00775_} {eco_38172/A}
connect_pin {eco_19878} {eco_38172/Y}
connect_pin {_00959_} {eco_38189/A}
connect_pin {eco_19895} {eco_38189/Y}
connect_pin {_00971_} {eco_38259/A}
connect_pin {eco_19965} {eco_38259/Y}
connect_pin {_00792_} {eco_38268/A}
connect_pin {eco_19974} {eco_38268/Y}
connect_pin {_00793_} {eco_38270/A}
connect_pin {eco_19976} {eco_38270/Y}
connect_pin {_00794_} {eco_38272/A}
connect_pin {eco_19978} {eco_38272/Y}
connect_pin {_00795_} {eco_38274/A}
connect_pin {eco_19980} {eco_38274/Y}
connect_pin {_00797_} {eco_38278/A}
connect_pin {eco_19984} {eco_38278/Y}
connect_pin {_00799_} {eco_38282/A}
connect_pin {eco_19988} {eco_38282/Y}
connect_pin {_00800_} {eco_38284/A}
connect_pin {eco_19990} {eco_38284/Y}
connect_pin {_00801_} {eco_38286/A}
connect_pin {eco_19992} {eco_38286/Y}
connect_pin {_00803_} {eco_38290/A}
connect_pin {eco_19996} {eco_38290/Y}
connect_pin {_00805_} {eco_38294/A}
connect_pin {eco_20000} {eco_38294/Y}
connect_pin {_00806_} {eco_38296/A}
connect_pin {eco_20002} {eco_38296/Y}
connect_pin {_00953_} {eco_38647/A}
connect_pin {eco_20356} {eco_38647/Y}
connect_pin {_00965_} {eco_38701/A}
connect_pin {eco_20410} {eco_38701/Y}
connect_pin {_00970_} {eco_38712/A}
connect_pin {eco_20421} {eco_38712/Y}
connect_pin {_01549_} {eco_40196/A}
connect_pin {eco_21987} {eco_40196/Y}
connect_pin {eco_19838} {eco_40406/A1}
connect_pin {eco_19974} {eco_40406/A2}
connect_pin {_00771_} {eco_40406/B1}
connect_pin {_00792_} {eco_40406/B2}
connect_pin {_00951_} {eco_40406/C}
connect_pin {eco_22237} {eco_40406/Y}
connect_pin {eco_18518} {eco_40407/A}
connect_pin {_00797_} {eco_40407/B}
connect_pin {eco_22238} {eco_40407/Y}
connect_pin {_00796_} {eco_40408/A1}
connect_pin {eco_19878} {eco_40408/A2}
connect_pin {eco_22238} {eco_40408/B}
connect_pin {eco_22239} {eco_40408/Y}
connect_pin {eco_18525} {eco_40409/A1}
connect_pin {_00799_} {eco_40409/A2}
connect_pin {eco_18522} {eco_40409/B1}
connect_pin {_00798_} {eco_40409/B2}
connect_pin {eco_22240} {eco_40409/Y}
connect_pin {eco_19974} {eco_40410/A}
connect_pin {_00771_} {eco_40410/B}
connect_pin {eco_22241} {eco_40410/Y}
connect_pin {_00772_} {eco_40411/A}
connect_pin {eco_19976} {eco_40411/B}
connect_pin {eco_22241} {eco_40411/CI}
connect_pin {eco_22242} {eco_40411/CON}
connect_pin {eco_22243} {eco_40411/SN}
connect_pin {eco_22242} {eco_40412/A}
connect_pin {eco_22244} {eco_40412/Y}
connect_pin {eco_22242} {eco_40413/A}
connect_pin {eco_19860} {eco_40413/B}
connect_pin {_00794_} {eco_40413/C}
connect_pin {eco_22245} {eco_40413/Y}
connect_pin {eco_22245} {eco_40414/A}
connect_pin {eco_19868} {eco_40414/B}
connect_pin {_00795_} {eco_40414/C}
connect_pin {eco_22246} {eco_40414/Y}
connect_pin {eco_22239} {eco_40415/A}
connect_pin {eco_22240} {eco_40415/B}
connect_pin {eco_22246} {eco_40415/C}
connect_pin {eco_22247} {eco_40415/Y}
connect_pin {eco_22238} {eco_40416/A1}
connect_pin {eco_19878} {eco_40416/A2}
connect_pin {_00796_} {eco_40416/A3}
connect_pin {_00797_} {eco_40416/B1}
connect_pin {eco_18518} {eco_40416/B2}
connect_pin {eco_22248} {eco_40416/Y}
connect_pin {eco_22240} {eco_40417/A1}
connect_pin {_00798_} {eco_40417/A2}
connect_pin {eco_18522} {eco_40417/A3}
connect_pin {_00799_} {eco_40417/B1}
connect_pin {eco_18525} {eco_40417/B2}
connect_pin {eco_22249} {eco_40417/Y}
connect_pin {eco_22248} {eco_40418/A1}
connect_pin {eco_22240} {eco_40418/A2}
connect_pin {eco_22249} {eco_40418/B}
connect_pin {eco_22250} {eco_40418/Y}
connect_pin {eco_22250} {eco_40419/A}
connect_pin {eco_22247} {eco_40419/B}
connect_pin {eco_22251} {eco_40419/Y}
connect_pin {_00779_} {eco_40420/A}
connect_pin {eco_19990} {eco_40420/B}
connect_pin {eco_22251} {eco_40420/CI}
connect_pin {eco_22252} {eco_40420/CON}
connect_pin {eco_22253} {eco_40420/SN}
connect_pin {eco_19992} {eco_40421/A}
connect_pin {_00780_} {eco_40421/B}
connect_pin {eco_22252} {eco_40421/CI}
connect_pin {eco_22255} {eco_40421/SN}
connect_pin {eco_22255} {eco_40422/A}
connect_pin {_00960_} {eco_40422/B}
connect_pin {eco_22256} {eco_40422/Y}
connect_pin {eco_18547} {eco_40423/A}
connect_pin {_00805_} {eco_40423/B}
connect_pin {eco_22257} {eco_40423/Y}
connect_pin {eco_20000} {eco_40424/A1}
connect_pin {_00784_} {eco_40424/A2}
connect_pin {eco_22257} {eco_40424/B}
connect_pin {eco_22258} {eco_40424/Y}
connect_pin {eco_18537} {eco_40425/A}
connect_pin {_00803_} {eco_40425/B}
connect_pin {eco_22259} {eco_40425/Y}
connect_pin {_00802_} {eco_40426/A1}
connect_pin {eco_18534} {eco_40426/A2}
connect_pin {eco_22259} {eco_40426/B}
connect_pin {eco_22260} {eco_40426/Y}
connect_pin {eco_18531} {eco_40427/A}
connect_pin {_00801_} {eco_40427/B}
connect_pin {eco_22261} {eco_40427/Y}
connect_pin {_00800_} {eco_40428/A1}
connect_pin {eco_18528} {eco_40428/A2}
connect_pin {eco_22261} {eco_40428/B}
connect_pin {eco_22262} {eco_40428/Y}
connect_pin {eco_22261} {eco_40429/A1}
connect_pin {_00800_} {eco_40429/A2}
connect_pin {eco_18528} {eco_40429/A3}
connect_pin {_00801_} {eco_40429/B1}
connect_pin {eco_18531} {eco_40429/B2}
connect_pin {eco_22263} {eco_40429/Y}
connect_pin {eco_22259} {eco_40430/A1}
connect_pin {_00802_} {eco_40430/A2}
connect_pin {eco_18534} {eco_40430/A3}
connect_pin {_00803_} {eco_40430/B1}
connect_pin {eco_18537} {eco_40430/B2}
connect_pin {eco_22264} {eco_40430/Y}
connect_pin {eco_22260} {eco_40431/A}
connect_pin {eco_22262} {eco_40431/B}
connect_pin {eco_22265} {eco_40431/Y}
connect_pin {eco_22260} {eco_40432/A1}
connect_pin {eco_22263} {eco_40432/A2}
connect_pin {eco_22250} {eco_40432/B1}
connect_pin {eco_22265} {eco_40432/B2}
connect_pin {eco_22264} {eco_40432/C}
connect_pin {eco_22266} {eco_40432/Y}
connect_pin {eco_22247} {eco_40433/A1}
connect_pin {eco_22265} {eco_40433/A2}
connect_pin {eco_22266} {eco_40433/B}
connect_pin {eco_22267} {eco_40433/Y}
connect_pin {_00804_} {eco_40434/A}
connect_pin {eco_18540} {eco_40434/B}
connect_pin {eco_22267} {eco_40434/CI}
connect_pin {eco_22268} {eco_40434/CON}
connect_pin {eco_22269} {eco_40434/SN}
connect_pin {eco_22268} {eco_40435/A}
connect_pin {eco_22270} {eco_40435/Y}
connect_pin {eco_22258} {eco_40436/A}
connect_pin {eco_22271} {eco_40436/Y}
connect_pin {eco_22258} {eco_40437/A1}
connect_pin {eco_22270} {eco_40437/A2}
connect_pin {eco_22271} {eco_40437/B1}
connect_pin {eco_22268} {eco_40437/B2}
connect_pin {_00964_} {eco_40437/C}
connect_pin {eco_22272} {eco_40437/Y}
connect_pin {_00788_} {eco_40438/A}
connect_pin {eco_18575} {eco_40438/B}
connect_pin {eco_22273} {eco_40438/Y}
connect_pin {_00809_} {eco_40439/A1}
connect_pin {eco_18572} {eco_40439/A2}
connect_pin {eco_22273} {eco_40439/B}
connect_pin {eco_22274} {eco_40439/Y}
connect_pin {eco_18557} {eco_40440/A}
connect_pin {_00807_} {eco_40440/B}
connect_pin {eco_22275} {eco_40440/Y}
connect_pin {eco_18552} {eco_40441/A1}
connect_pin {_00806_} {eco_40441/A2}
connect_pin {eco_22275} {eco_40441/B}
connect_pin {eco_22276} {eco_40441/Y}
connect_pin {eco_22257} {eco_40442/A1}
connect_pin {eco_18540} {eco_40442/A2}
connect_pin {_00804_} {eco_40442/A3}
connect_pin {_00805_} {eco_40442/B1}
connect_pin {eco_18547} {eco_40442/B2}
connect_pin {eco_22277} {eco_40442/Y}
connect_pin {eco_18540} {eco_40443/A1}
connect_pin {_00804_} {eco_40443/A2}
connect_pin {eco_22257} {eco_40443/B}
connect_pin {eco_22278} {eco_40443/Y}
connect_pin {eco_22275} {eco_40444/A1}
connect_pin {eco_18552} {eco_40444/A2}
connect_pin {_00806_} {eco_40444/A3}
connect_pin {_00807_} {eco_40444/B1}
connect_pin {eco_18557} {eco_40444/B2}
connect_pin {eco_22279} {eco_40444/Y}
connect_pin {eco_22276} {eco_40445/A1}
connect_pin {eco_22277} {eco_40445/A2}
connect_pin {eco_22277} {eco_40445/A3}
connect_pin {eco_22276} {eco_40445/B1}
connect_pin {eco_22267} {eco_40445/B2}
connect_pin {eco_22278} {eco_40445/B3}
connect_pin {eco_22279} {eco_40445/C}
connect_pin {eco_22280} {eco_40445/Y}
connect_pin {eco_22280} {eco_40446/A}
connect_pin {eco_22281} {eco_40446/Y}
connect_pin {eco_22280} {eco_40447/A}
connect_pin {eco_18566} {eco_40447/B}
connect_pin {_00808_} {eco_40447/C}
connect_pin {eco_22282} {eco_40447/Y}
connect_pin {eco_22274} {eco_40448/A}
connect_pin {eco_22283} {eco_40448/Y}
connect_pin {eco_22282} {eco_40449/A}
connect_pin {eco_22284} {eco_40449/Y}
connect_pin {eco_22284} {eco_40450/A1}
connect_pin {eco_22274} {eco_40450/A2}
connect_pin {eco_22283} {eco_40450/B1}
connect_pin {eco_22282} {eco_40450/B2}
connect_pin {_00968_} {eco_40450/C}
connect_pin {eco_22285} {eco_40450/Y}
connect_pin {eco_22285} {eco_40451/A1}
connect_pin {_00969_} {eco_40451/A2}
connect_pin {_00969_} {eco_40451/A3}
connect_pin {eco_22272} {eco_40451/B1}
connect_pin {_00965_} {eco_40451/B2}
connect_pin {_00965_} {eco_40451/B3}
connect_pin {eco_22256} {eco_40451/C1}
connect_pin {_00961_} {eco_40451/C2}
connect_pin {eco_22286} {eco_40451/Y}
connect_pin {eco_22278} {eco_40452/A}
connect_pin {eco_22260} {eco_40452/B}
connect_pin {eco_22287} {eco_40452/Y}
connect_pin {eco_18569} {eco_40453/A1}
connect_pin {_00787_} {eco_40453/A2}
connect_pin {eco_22273} {eco_40453/B}
connect_pin {eco_22288} {eco_40453/Y}
connect_pin {eco_22276} {eco_40454/A}
connect_pin {eco_22289} {eco_40454/Y}
connect_pin {eco_22287} {eco_40455/A}
connect_pin {eco_22288} {eco_40455/B}
connect_pin {eco_22289} {eco_40455/C}
connect_pin {eco_22290} {eco_40455/Y}
connect_pin {eco_22262} {eco_40456/A}
connect_pin {eco_22240} {eco_40456/B}
connect_pin {eco_22291} {eco_40456/Y}
connect_pin {eco_22249} {eco_40457/A1}
connect_pin {eco_22262} {eco_40457/A2}
connect_pin {eco_22263} {eco_40457/B}
connect_pin {eco_22292} {eco_40457/Y}
connect_pin {eco_22239} {eco_40458/A1}
connect_pin {eco_22246} {eco_40458/A2}
connect_pin {eco_22248} {eco_40458/B}
connect_pin {eco_22293} {eco_40458/Y}
connect_pin {eco_22291} {eco_40459/A1}
connect_pin {eco_22293} {eco_40459/A2}
connect_pin {eco_22292} {eco_40459/B}
connect_pin {eco_22294} {eco_40459/Y}
connect_pin {eco_22294} {eco_40460/A}
connect_pin {eco_22295} {eco_40460/Y}
connect_pin {eco_22279} {eco_40461/A}
connect_pin {eco_22296} {eco_40461/Y}
connect_pin {eco_22278} {eco_40462/A1}
connect_pin {eco_22264} {eco_40462/A2}
connect_pin {eco_22277} {eco_40462/B}
connect_pin {eco_22297} {eco_40462/Y}
connect_pin {_00788_} {eco_40463/A1}
connect_pin {eco_18575} {eco_40463/A2}
connect_pin {eco_18575} {eco_40463/A3}
connect_pin {eco_18569} {eco_40463/B1}
connect_pin {_00787_} {eco_40463/B2}
connect_pin {eco_22273} {eco_40463/B3}
connect_pin {eco_22298} {eco_40463/Y}
connect_pin {eco_22288} {eco_40464/A1}
connect_pin {eco_22296} {eco_40464/A2}
connect_pin {eco_22296} {eco_40464/A3}
connect_pin {eco_22288} {eco_40464/B1}
connect_pin {eco_22297} {eco_40464/B2}
connect_pin {eco_22289} {eco_40464/B3}
connect_pin {eco_22298} {eco_40464/C1}
connect_pin {eco_22299} {eco_40464/Y}
connect_pin {eco_22290} {eco_40465/A1}
connect_pin {eco_22294} {eco_40465/A2}
connect_pin {eco_22299} {eco_40465/B}
connect_pin {eco_22300} {eco_40465/Y}
connect_pin {eco_18578} {eco_40466/A}
connect_pin {_00810_} {eco_40466/B}
connect_pin {eco_22300} {eco_40466/CI}
connect_pin {eco_22301} {eco_40466/CON}
connect_pin {eco_22302} {eco_40466/SN}
connect_pin {_00790_} {eco_40467/A}
connect_pin {eco_18587} {eco_40467/B}
connect_pin {eco_22303} {eco_40467/Y}
connect_pin {_00811_} {eco_40468/A1}
connect_pin {eco_18584} {eco_40468/A2}
connect_pin {eco_22303} {eco_40468/B}
connect_pin {eco_22304} {eco_40468/Y}
connect_pin {eco_22302} {eco_40469/A}
connect_pin {_00969_} {eco_40469/B}
connect_pin {eco_22305} {eco_40469/Y}
connect_pin {eco_22304} {eco_40470/A1}
connect_pin {eco_22301} {eco_40470/A2}
connect_pin {eco_20421} {eco_40470/B}
connect_pin {eco_22306} {eco_40470/Y}
connect_pin {eco_22304} {eco_40471/A1}
connect_pin {eco_22301} {eco_40471/A2}
connect_pin {eco_22306} {eco_40471/B}
connect_pin {eco_22307} {eco_40471/Y}
connect_pin {eco_22305} {eco_40472/A1}
connect_pin {eco_22307} {eco_40472/A2}
connect_pin {eco_22305} {eco_40472/B1}
connect_pin {_00971_} {eco_40472/B2}
connect_pin {_00970_} {eco_40472/C}
connect_pin {eco_22308} {eco_40472/Y}
connect_pin {_00796_} {eco_40473/A}
connect_pin {eco_19878} {eco_40473/B}
connect_pin {eco_22246} {eco_40473/CI}
connect_pin {eco_22309} {eco_40473/CON}
connect_pin {eco_22310} {eco_40473/SN}
connect_pin {eco_18518} {eco_40474/A}
connect_pin {eco_19984} {eco_40474/B}
connect_pin {eco_22309} {eco_40474/CI}
connect_pin {eco_22312} {eco_40474/SN}
connect_pin {eco_22312} {eco_40475/A}
connect_pin {_00956_} {eco_40475/B}
connect_pin {eco_22313} {eco_40475/Y}
connect_pin {eco_22294} {eco_40476/A1}
connect_pin {eco_22287} {eco_40476/A2}
connect_pin {eco_22297} {eco_40476/B}
connect_pin {eco_22314} {eco_40476/Y}
connect_pin {eco_20002} {eco_40477/A}
connect_pin {_00785_} {eco_40477/B}
connect_pin {eco_22314} {eco_40477/CI}
connect_pin {eco_22315} {eco_40477/CON}
connect_pin {eco_22316} {eco_40477/SN}
connect_pin {eco_20410} {eco_40478/A}
connect_pin {eco_22316} {eco_40478/B}
connect_pin {eco_22317} {eco_40478/Y}
connect_pin {_00802_} {eco_40479/A}
connect_pin {eco_18534} {eco_40479/B}
connect_pin {eco_22295} {eco_40479/CI}
connect_pin {eco_22318} {eco_40479/CON}
connect_pin {eco_22319} {eco_40479/SN}
connect_pin {eco_22319} {eco_40480/A}
connect_pin {_00961_} {eco_40480/B}
connect_pin {eco_22320} {eco_40480/Y}
connect_pin {eco_22313} {eco_40481/A1}
connect_pin {_00957_} {eco_40481/A2}
connect_pin {_00957_} {eco_40481/A3}
connect_pin {eco_22317} {eco_40481/B1}
connect_pin {_00966_} {eco_40481/B2}
connect_pin {_00966_} {eco_40481/B3}
connect_pin {eco_22320} {eco_40481/C1}
connect_pin {_00962_} {eco_40481/C2}
connect_pin {eco_22321} {eco_40481/Y}
connect_pin {_00798_} {eco_40482/A}
connect_pin {eco_18522} {eco_40482/B}
connect_pin {eco_22293} {eco_40482/CI}
connect_pin {eco_22322} {eco_40482/CON}
connect_pin {eco_22323} {eco_40482/SN}
connect_pin {eco_18525} {eco_40483/A}
connect_pin {eco_19988} {eco_40483/B}
connect_pin {eco_22322} {eco_40483/CI}
connect_pin {eco_22325} {eco_40483/SN}
connect_pin {_00958_} {eco_40484/A}
connect_pin {eco_22325} {eco_40484/B}
connect_pin {eco_22326} {eco_40484/Y}
connect_pin {eco_19895} {eco_40485/A}
connect_pin {eco_22253} {eco_40485/B}
connect_pin {eco_22327} {eco_40485/Y}
connect_pin {eco_22269} {eco_40486/A}
connect_pin {_00963_} {eco_40486/B}
connect_pin {eco_22328} {eco_40486/Y}
connect_pin {eco_22328} {eco_40487/A1}
connect_pin {_00964_} {eco_40487/A2}
connect_pin {_00964_} {eco_40487/A3}
connect_pin {eco_22327} {eco_40487/B1}
connect_pin {_00960_} {eco_40487/B2}
connect_pin {_00960_} {eco_40487/B3}
connect_pin {eco_22326} {eco_40487/C1}
connect_pin {_00959_} {eco_40487/C2}
connect_pin {eco_22329} {eco_40487/Y}
connect_pin {eco_19978} {eco_40488/A}
connect_pin {_00773_} {eco_40488/B}
connect_pin {eco_22244} {eco_40488/CI}
connect_pin {eco_22330} {eco_40488/CON}
connect_pin {eco_22331} {eco_40488/SN}
connect_pin {_00774_} {eco_40489/A}
connect_pin {eco_19980} {eco_40489/B}
connect_pin {eco_22330} {eco_40489/CI}
connect_pin {eco_22333} {eco_40489/SN}
connect_pin {eco_22333} {eco_40490/A}
connect_pin {_00954_} {eco_40490/B}
connect_pin {eco_22334} {eco_40490/Y}
connect_pin {eco_22323} {eco_40491/A}
connect_pin {_00957_} {eco_40491/B}
connect_pin {eco_22335} {eco_40491/Y}
connect_pin {eco_22310} {eco_40492/A}
connect_pin {_00955_} {eco_40492/B}
connect_pin {eco_22336} {eco_40492/Y}
connect_pin {eco_22335} {eco_40493/A1}
connect_pin {_00958_} {eco_40493/A2}
connect_pin {_00958_} {eco_40493/A3}
connect_pin {_00956_} {eco_40493/B1}
connect_pin {eco_22336} {eco_40493/B2}
connect_pin {eco_22336} {eco_40493/B3}
connect_pin {_00955_} {eco_40493/C1}
connect_pin {eco_22334} {eco_40493/C2}
connect_pin {eco_22337} {eco_40493/Y}
connect_pin {eco_20356} {eco_40494/A}
connect_pin {eco_22331} {eco_40494/B}
connect_pin {eco_22338} {eco_40494/Y}
connect_pin {eco_22327} {eco_40495/A1}
connect_pin {_01537_} {eco_40495/A2}
connect_pin {_01537_} {eco_40495/A3}
connect_pin {eco_22317} {eco_40495/B1}
connect_pin {_01543_} {eco_40495/B2}
connect_pin {_01543_} {eco_40495/B3}
connect_pin {eco_22326} {eco_40495/C1}
connect_pin {_01536_} {eco_40495/C2}
connect_pin {eco_22339} {eco_40495/Y}
connect_pin {eco_22313} {eco_40496/A1}
connect_pin {_01534_} {eco_40496/A2}
connect_pin {_01534_} {eco_40496/A3}
connect_pin {eco_22328} {eco_40496/B1}
connect_pin {_01541_} {eco_40496/B2}
connect_pin {_01541_} {eco_40496/B3}
connect_pin {_01539_} {eco_40496/C1}
connect_pin {eco_22320} {eco_40496/C2}
connect_pin {eco_22340} {eco_40496/Y}
connect_pin {eco_19851} {eco_40497/A}
connect_pin {eco_22243} {eco_40497/B}
connect_pin {eco_22341} {eco_40497/Y}
connect_pin {eco_22237} {eco_40498/A1}
connect_pin {_01529_} {eco_40498/A2}
connect_pin {eco_22341} {eco_40498/B1}
connect_pin {_01530_} {eco_40498/B2}
connect_pin {eco_22338} {eco_40498/C1}
connect_pin {_01531_} {eco_40498/C2}
connect_pin {eco_22342} {eco_40498/Y}
connect_pin {eco_22334} {eco_40499/A1}
connect_pin {_01532_} {eco_40499/A2}
connect_pin {_01532_} {eco_40499/A3}
connect_pin {eco_22336} {eco_40499/B1}
connect_pin {_01533_} {eco_40499/B2}
connect_pin {_01533_} {eco_40499/B3}
connect_pin {eco_22335} {eco_40499/C1}
connect_pin {_01535_} {eco_40499/C2}
connect_pin {eco_22343} {eco_40499/Y}
connect_pin {eco_22339} {eco_40500/A}
connect_pin {eco_22340} {eco_40500/B}
connect_pin {eco_22342} {eco_40500/C}
connect_pin {eco_22343} {eco_40500/D}
connect_pin {eco_22344} {eco_40500/Y}
connect_pin {eco_18560} {eco_40501/A1}
connect_pin {_00786_} {eco_40501/A2}
connect_pin {eco_22275} {eco_40501/B}
connect_pin {eco_22345} {eco_40501/Y}
connect_pin {eco_22345} {eco_40502/A}
connect_pin {eco_22346} {eco_40502/Y}
connect_pin {eco_22315} {eco_40503/A}
connect_pin {eco_22347} {eco_40503/Y}
connect_pin {eco_22345} {eco_40504/A1}
connect_pin {eco_22315} {eco_40504/A2}
connect_pin {eco_22346} {eco_40504/B1}
connect_pin {eco_22347} {eco_40504/B2}
connect_pin {_00966_} {eco_40504/C}
connect_pin {eco_22348} {eco_40504/Y}
connect_pin {eco_22272} {eco_40505/A1}
connect_pin {_01542_} {eco_40505/A2}
connect_pin {_01542_} {eco_40505/A3}
connect_pin {eco_22348} {eco_40505/B1}
connect_pin {_01544_} {eco_40505/B2}
connect_pin {_01544_} {eco_40505/B3}
connect_pin {_01538_} {eco_40505/C1}
connect_pin {eco_22256} {eco_40505/C2}
connect_pin {eco_22349} {eco_40505/Y}
connect_pin {_00787_} {eco_40506/A1}
connect_pin {eco_18569} {eco_40506/A2}
connect_pin {eco_18569} {eco_40506/A3}
connect_pin {eco_18566} {eco_40506/B1}
connect_pin {_00808_} {eco_40506/B2}
connect_pin {eco_22350} {eco_40506/Y}
connect_pin {eco_22350} {eco_40507/A}
connect_pin {eco_22351} {eco_40507/Y}
connect_pin {eco_22351} {eco_40508/A1}
connect_pin {eco_22280} {eco_40508/A2}
connect_pin {eco_22350} {eco_40508/B1}
connect_pin {eco_22281} {eco_40508/B2}
connect_pin {_00967_} {eco_40508/C}
connect_pin {eco_22352} {eco_40508/Y}
connect_pin {eco_22352} {eco_40509/A1}
connect_pin {_01545_} {eco_40509/A2}
connect_pin {_01545_} {eco_40509/A3}
connect_pin {_01548_} {eco_40509/B1}
connect_pin {eco_22307} {eco_40509/B2}
connect_pin {eco_22307} {eco_40509/B3}
connect_pin {eco_22285} {eco_40509/C1}
connect_pin {_01546_} {eco_40509/C2}
connect_pin {eco_22353} {eco_40509/Y}
connect_pin {eco_22344} {eco_40510/A}
connect_pin {eco_22349} {eco_40510/B}
connect_pin {eco_16348} {eco_40510/C}
connect_pin {eco_22353} {eco_40510/D}
connect_pin {eco_22354} {eco_40510/Y}
connect_pin {eco_22237} {eco_40511/A1}
connect_pin {_00952_} {eco_40511/A2}
connect_pin {_00952_} {eco_40511/A3}
connect_pin {eco_22338} {eco_40511/B1}
connect_pin {_00954_} {eco_40511/B2}
connect_pin {_00954_} {eco_40511/B3}
connect_pin {eco_22341} {eco_40511/C1}
connect_pin {_00953_} {eco_40511/C2}
connect_pin {eco_22355} {eco_40511/Y}
connect_pin {eco_22329} {eco_40512/A}
connect_pin {eco_22337} {eco_40512/B}
connect_pin {eco_22321} {eco_40512/C}
connect_pin {eco_22355} {eco_40512/D}
connect_pin {eco_22356} {eco_40512/Y}
connect_pin {eco_19996} {eco_40513/A1}
connect_pin {_00782_} {eco_40513/A2}
connect_pin {eco_22259} {eco_40513/B}
connect_pin {eco_22357} {eco_40513/Y}
connect_pin {eco_22318} {eco_40514/A}
connect_pin {eco_22358} {eco_40514/Y}
connect_pin {eco_22357} {eco_40515/A}
connect_pin {eco_22359} {eco_40515/Y}
connect_pin {eco_22357} {eco_40516/A1}
connect_pin {eco_22358} {eco_40516/A2}
connect_pin {eco_22359} {eco_40516/B1}
connect_pin {eco_22318} {eco_40516/B2}
connect_pin {_00962_} {eco_40516/C}
connect_pin {eco_22360} {eco_40516/Y}
connect_pin {eco_22360} {eco_40517/A}
connect_pin {_00963_} {eco_40517/B}
connect_pin {eco_22361} {eco_40517/Y}
connect_pin {eco_22348} {eco_40518/A1}
connect_pin {eco_22352} {eco_40518/A2}
connect_pin {eco_22348} {eco_40518/B1}
connect_pin {_00968_} {eco_40518/B2}
connect_pin {_00967_} {eco_40518/C}
connect_pin {eco_22362} {eco_40518/Y}
connect_pin {eco_22356} {eco_40519/A}
connect_pin {eco_22286} {eco_40519/B}
connect_pin {eco_22308} {eco_40519/C}
connect_pin {eco_22362} {eco_40519/D}
connect_pin {eco_22361} {eco_40519/E}
connect_pin {eco_22363} {eco_40519/Y}
connect_pin {_00789_} {eco_40520/A1}
connect_pin {eco_18581} {eco_40520/A2}
connect_pin {eco_22303} {eco_40520/B}
connect_pin {eco_22364} {eco_40520/Y}
connect_pin {eco_22288} {eco_40521/A}
connect_pin {eco_22364} {eco_40521/B}
connect_pin {eco_22365} {eco_40521/Y}
connect_pin {eco_22298} {eco_40522/A1}
connect_pin {eco_22364} {eco_40522/A2}
connect_pin {eco_22364} {eco_40522/A3}
connect_pin {eco_22303} {eco_40522/B1}
connect_pin {eco_18581} {eco_40522/B2}
connect_pin {_00789_} {eco_40522/B3}
connect_pin {eco_18587} {eco_40522/C1}
connect_pin {_00790_} {eco_40522/C2}
connect_pin {eco_22366} {eco_40522/Y}
connect_pin {eco_22281} {eco_40523/A1}
connect_pin {eco_22365} {eco_40523/A2}
connect_pin {eco_22366} {eco_40523/B}
connect_pin {eco_22367} {eco_40523/Y}
connect_pin {eco_18590} {eco_40524/A}
connect_pin {_00812_} {eco_40524/B}
connect_pin {eco_22367} {eco_40524/CI}
connect_pin {eco_22369} {eco_40524/SN}
connect_pin {eco_21987} {eco_40525/A}
connect_pin {eco_19965} {eco_40525/B}
connect_pin {eco_22369} {eco_40525/C}
connect_pin {eco_22370} {eco_40525/Y}
connect_pin {eco_22370} {eco_40526/A}
connect_pin {eco_22371} {eco_40526/Y}
connect_pin {eco_22360} {eco_40527/A1}
connect_pin {_01540_} {eco_40527/A2}
connect_pin {_01547_} {eco_40527/B1}
connect_pin {eco_22305} {eco_40527/B2}
connect_pin {eco_22372} {eco_40527/Y}
connect_pin {eco_22371} {eco_40528/A1}
connect_pin {eco_22354} {eco_40528/A2}
connect_pin {eco_22372} {eco_40528/A3}
connect_pin {eco_16351} {eco_40528/B1}
connect_pin {eco_22363} {eco_40528/B2}
connect_pin {eco_22373} {eco_40528/Y}
connect_pin {eco_22373} {eco_40529/A}
connect_pin {eco_22374} {eco_40529/Y}
connect_pin {eco_22237} {eco_40530/A}
connect_pin {eco_22374} {eco_40530/B}
connect_pin {eco_22375} {eco_40530/Y}
connect_pin {eco_22341} {eco_40531/A}
connect_pin {eco_22374} {eco_40531/B}
connect_pin {eco_22376} {eco_40531/Y}
connect_pin {eco_22338} {eco_40532/A}
connect_pin {eco_22374} {eco_40532/B}
connect_pin {eco_22377} {eco_40532/Y}
connect_pin {eco_22334} {eco_40533/A}
connect_pin {eco_22374} {eco_40533/B}
connect_pin {eco_22378} {eco_40533/Y}
connect_pin {eco_22336} {eco_40534/A}
connect_pin {eco_22374} {eco_40534/B}
connect_pin {eco_22379} {eco_40534/Y}
connect_pin {eco_22313} {eco_40535/A}
connect_pin {eco_22374} {eco_40535/B}
connect_pin {eco_22380} {eco_40535/Y}
connect_pin {eco_22335} {eco_40536/A}
connect_pin {eco_22374} {eco_40536/B}
connect_pin {eco_22381} {eco_40536/Y}
connect_pin {eco_22326} {eco_40537/A}
connect_pin {eco_22374} {eco_40537/B}
connect_pin {eco_22382} {eco_40537/Y}
connect_pin {eco_22327} {eco_40538/A}
connect_pin {eco_22374} {eco_40538/B}
connect_pin {eco_22383} {eco_40538/Y}
connect_pin {eco_22256} {eco_40539/A}
connect_pin {eco_22374} {eco_40539/B}
connect_pin {eco_22384} {eco_40539/Y}
connect_pin {eco_22320} {eco_40540/A}
connect_pin {eco_22374} {eco_40540/B}
connect_pin {eco_22385} {eco_40540/Y}
connect_pin {eco_22360} {eco_40541/A}
connect_pin {eco_22374} {eco_40541/B}
connect_pin {eco_22386} {eco_40541/Y}
connect_pin {eco_22328} {eco_40542/A}
connect_pin {eco_22374} {eco_40542/B}
connect_pin {eco_22387} {eco_40542/Y}
connect_pin {eco_22272} {eco_40543/A}
connect_pin {eco_22374} {eco_40543/B}
connect_pin {eco_22388} {eco_40543/Y}
connect_pin {eco_22317} {eco_40544/A}
connect_pin {eco_22374} {eco_40544/B}
connect_pin {eco_22389} {eco_40544/Y}
connect_pin {eco_22348} {eco_40545/A}
connect_pin {eco_22374} {eco_40545/B}
connect_pin {eco_22390} {eco_40545/Y}
connect_pin {eco_22352} {eco_40546/A}
connect_pin {eco_22374} {eco_40546/B}
connect_pin {eco_22391} {eco_40546/Y}
connect_pin {eco_22285} {eco_40547/A}
connect_pin {eco_22374} {eco_40547/B}
connect_pin {eco_22392} {eco_40547/Y}
connect_pin {eco_22305} {eco_40548/A}
connect_pin {eco_22374} {eco_40548/B}
connect_pin {eco_22393} {eco_40548/Y}
connect_pin {eco_22307} {eco_40549/A}
connect_pin {eco_22374} {eco_40549/B}
connect_pin {eco_22394} {eco_40549/Y}
connect_pin {eco_22373} {eco_40550/A}
connect_pin {eco_19965} {eco_40550/B}
connect_pin {eco_22369} {eco_40550/C}
connect_pin {eco_22395} {eco_40550/Y}
connect_pin {eco_18127} {eco_40853/A1}
connect_pin {eco_01635} {eco_40853/A2}
connect_pin {eco_18121} {eco_40853/B}
connect_pin {eco_01634} {eco_40853/C}
connect_pin {eco_22701} {eco_40853/Y}
connect_pin {eco_18127} {eco_40854/A1}
connect_pin {eco_01635} {eco_40854/A2}
connect_pin {eco_01635} {eco_40854/A3}
connect_pin {eco_01636} {eco_40854/B1}
connect_pin {eco_18129} {eco_40854/B2}
connect_pin {eco_22702} {eco_40854/Y}
connect_pin {eco_18129} {eco_40855/A1}
connect_pin {eco_01636} {eco_40855/A2}
connect_pin {eco_01636} {eco_40855/A3}
connect_pin {eco_18135} {eco_40855/B1}
connect_pin {eco_01637} {eco_40855/B2}
connect_pin {eco_01637} {eco_40855/B3}
connect_pin {eco_22701} {eco_40855/C1}
connect_pin {eco_22702} {eco_40855/C2}
connect_pin {eco_22703} {eco_40855/Y}
connect_pin {eco_18135} {eco_40856/A1}
connect_pin {eco_01637} {eco_40856/A2}
connect_pin {eco_01637} {eco_40856/A3}
connect_pin {eco_01638} {eco_40856/B1}
connect_pin {eco_18137} {eco_40856/B2}
connect_pin {eco_22704} {eco_40856/Y}
connect_pin {eco_18137} {eco_40857/A1}
connect_pin {eco_01638} {eco_40857/A2}
connect_pin {eco_01638} {eco_40857/A3}
connect_pin {eco_18139} {eco_40857/B1}
connect_pin {eco_01639} {eco_40857/B2}
connect_pin {eco_01639} {eco_40857/B3}
connect_pin {eco_22703} {eco_40857/C1}
connect_pin {eco_22704} {eco_40857/C2}
connect_pin {eco_22705} {eco_40857/Y}
connect_pin {eco_18139} {eco_40858/A1}
connect_pin {eco_01639} {eco_40858/A2}
connect_pin {eco_01639} {eco_40858/A3}
connect_pin {eco_01640} {eco_40858/B1}
connect_pin {eco_18141} {eco_40858/B2}
connect_pin {eco_22706} {eco_40858/Y}
connect_pin {eco_18141} {eco_40859/A1}
connect_pin {eco_01640} {eco_40859/A2}
connect_pin {eco_01640} {eco_40859/A3}
connect_pin {eco_18150} {eco_40859/B1}
connect_pin {eco_01641} {eco_40859/B2}
connect_pin {eco_01641} {eco_40859/B3}
connect_pin {eco_22705} {eco_40859/C1}
connect_pin {eco_22706} {eco_40859/C2}
connect_pin {eco_22707} {eco_40859/Y}
connect_pin {eco_18152} {eco_40860/A1}
connect_pin {eco_01642} {eco_40860/A2}
connect_pin {eco_01642} {eco_40860/A3}
connect_pin {eco_01641} {eco_40860/B1}
connect_pin {eco_18150} {eco_40860/B2}
connect_pin {eco_22708} {eco_40860/Y}
connect_pin {eco_18152} {eco_40861/A1}
connect_pin {eco_01642} {eco_40861/A2}
connect_pin {eco_18154} {eco_40861/B1}
connect_pin {eco_01643} {eco_40861/B2}
connect_pin {eco_22707} {eco_40861/C1}
connect_pin {eco_22708} {eco_40861/C2}
connect_pin {eco_22709} {eco_40861/Y}
connect_pin {eco_18156} {eco_40862/A1}
connect_pin {eco_01644} {eco_40862/A2}
connect_pin {eco_01644} {eco_40862/A3}
connect_pin {eco_01643} {eco_40862/B1}
connect_pin {eco_18154} {eco_40862/B2}
connect_pin {eco_22710} {eco_40862/Y}
connect_pin {eco_18156} {eco_40863/A1}
connect_pin {eco_01644} {eco_40863/A2}
connect_pin {eco_01644} {eco_40863/A3}
connect_pin {eco_18158} {eco_40863/B1}
connect_pin {eco_01645} {eco_40863/B2}
connect_pin {eco_01645} {eco_40863/B3}
connect_pin {eco_22709} {eco_40863/C1}
connect_pin {eco_22710} {eco_40863/C2}
connect_pin {eco_22711} {eco_40863/Y}
connect_pin {eco_18160} {eco_40864/A1}
connect_pin {eco_01646} {eco_40864/A2}
connect_pin {eco_01646} {eco_40864/A3}
connect_pin {eco_01645} {eco_40864/B1}
connect_pin {eco_18158} {eco_40864/B2}
connect_pin {eco_22712} {eco_40864/Y}
connect_pin {eco_18160} {eco_40865/A1}
connect_pin {eco_01646} {eco_40865/A2}
connect_pin {eco_01646} {eco_40865/A3}
connect_pin {eco_18162} {eco_40865/B1}
connect_pin {eco_01647} {eco_40865/B2}
connect_pin {eco_01647} {eco_40865/B3}
connect_pin {eco_22711} {eco_40865/C1}
connect_pin {eco_22712} {eco_40865/C2}
connect_pin {eco_22713} {eco_40865/Y}
connect_pin {eco_18164} {eco_40866/A1}
connect_pin {eco_01648} {eco_40866/A2}
connect_pin {eco_01648} {eco_40866/A3}
connect_pin {eco_01647} {eco_40866/B1}
connect_pin {eco_18162} {eco_40866/B2}
connect_pin {eco_22714} {eco_40866/Y}
connect_pin {eco_18164} {eco_40867/A1}
connect_pin {eco_01648} {eco_40867/A2}
connect_pin {eco_01648} {eco_40867/A3}
connect_pin {eco_18166} {eco_40867/B1}
connect_pin {eco_01649} {eco_40867/B2}
connect_pin {eco_01649} {eco_40867/B3}
connect_pin {eco_22713} {eco_40867/C1}
connect_pin {eco_22714} {eco_40867/C2}
connect_pin {eco_22715} {eco_40867/Y}
connect_pin {eco_18168} {eco_40868/A1}
connect_pin {eco_01650} {eco_40868/A2}
connect_pin {eco_01650} {eco_40868/A3}
connect_pin {eco_01649} {eco_40868/B1}
connect_pin {eco_18166} {eco_40868/B2}
connect_pin {eco_22716} {eco_40868/Y}
connect_pin {eco_18168} {eco_40869/A1}
connect_pin {eco_01650} {eco_40869/A2}
connect_pin {eco_01650} {eco_40869/A3}
connect_pin {eco_18170} {eco_40869/B1}
connect_pin {eco_01651} {eco_40869/B2}
connect_pin {eco_01651} {eco_40869/B3}
connect_pin {eco_22715} {eco_40869/C1}
connect_pin {eco_22716} {eco_40869/C2}
connect_pin {eco_22717} {eco_40869/Y}
connect_pin {eco_18172} {eco_40870/A1}
connect_pin {eco_01652} {eco_40870/A2}
connect_pin {eco_01652} {eco_40870/A3}
connect_pin {eco_01651} {eco_40870/B1}
connect_pin {eco_18170} {eco_40870/B2}
connect_pin {eco_22718} {eco_40870/Y}
connect_pin {eco_18172} {eco_40871/A1}
connect_pin {eco_01652} {eco_40871/A2}
connect_pin {eco_18174} {eco_40871/B1}
connect_pin {eco_01653} {eco_40871/B2}
connect_pin {eco_22717} {eco_40871/C1}
connect_pin {eco_22718} {eco_40871/C2}
connect_pin {eco_22719} {eco_40871/Y}
connect_pin {eco_01654} {eco_40872/A1}
connect_pin {eco_18176} {eco_40872/A2}
connect_pin {eco_01653} {eco_40872/B1}
connect_pin {eco_18174} {eco_40872/B2}
connect_pin {eco_22719} {eco_40872/C}
connect_pin {eco_22720} {eco_40872/Y}
connect_pin {eco_00363} {eco_40873/A}
connect_pin {eco_00364} {eco_40873/B}
connect_pin {eco_00365} {eco_40873/C}
connect_pin {eco_00366} {eco_40873/D}
connect_pin {eco_22721} {eco_40873/Y}
connect_pin {eco_22721} {eco_40874/A}
connect_pin {eco_00360} {eco_40874/B}
connect_pin {eco_00361} {eco_40874/C}
connect_pin {eco_00362} {eco_40874/D}
connect_pin {eco_00359} {eco_40874/E}
connect_pin {eco_22722} {eco_40874/Y}
connect_pin {eco_00371} {eco_40875/A}
connect_pin {eco_00372} {eco_40875/B}
connect_pin {eco_00373} {eco_40875/C}
connect_pin {eco_22723} {eco_40875/Y}
connect_pin {eco_22723} {eco_40876/A}
connect_pin {eco_00368} {eco_40876/B}
connect_pin {eco_00369} {eco_40876/C}
connect_pin {eco_00370} {eco_40876/D}
connect_pin {eco_00367} {eco_40876/E}
connect_pin {eco_22724} {eco_40876/Y}
connect_pin {eco_00355} {eco_40877/A}
connect_pin {eco_00356} {eco_40877/B}
connect_pin {eco_00357} {eco_40877/C}
connect_pin {eco_00358} {eco_40877/D}
connect_pin {eco_22725} {eco_40877/Y}
connect_pin {eco_22722} {eco_40878/A}
connect_pin {eco_22724} {eco_40878/B}
connect_pin {eco_22725} {eco_40878/C}
connect_pin {eco_00354} {eco_40878/D}
connect_pin {eco_00353} {eco_40878/E}
connect_pin {eco_22726} {eco_40878/Y}
connect_pin {eco_18694} {eco_40879/A1}
connect_pin {eco_18746} {eco_40879/A2}
connect_pin {eco_01704} {eco_40879/B}
connect_pin {eco_22727} {eco_40879/Y}
connect_pin {eco_22720} {eco_40880/A1}
connect_pin {eco_01654} {eco_40880/A2}
connect_pin {eco_22720} {eco_40880/B1}
connect_pin {eco_18176} {eco_40880/B2}
connect_pin {eco_22726} {eco_40880/C}
connect_pin {eco_22728} {eco_40880/Y}
connect_pin {eco_22728} {eco_40881/A}
connect_pin {eco_16884} {eco_40881/B}
connect_pin {eco_22729} {eco_40881/Y}
connect_pin {eco_01705} {eco_40882/A1}
connect_pin {eco_22729} {eco_40882/A2}
connect_pin {eco_22729} {eco_40882/A3}
connect_pin {eco_16351} {eco_40882/B1}
connect_pin {eco_22727} {eco_40882/B2}
connect_pin {eco_22730} {eco_40882/Y}
connect_pin {eco_18745} {eco_40898/A}
connect_pin {eco_16984} {eco_40898/B}
connect_pin {eco_18123} {eco_40898/C}
connect_pin {eco_16865} {eco_40898/D}
connect_pin {eco_16863} {eco_40898/E}
connect_pin {eco_22746} {eco_40898/Y}
connect_pin {eco_clock} {u_ring_watermark.above$_DFF_P_/CLK}
connect_pin {eco_22729} {u_ring_watermark.above$_DFF_P_/D}
connect_pin {eco_01705} {u_ring_watermark.above$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.above$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[0\]$_DFF_P_/CLK}
connect_pin {eco_22375} {u_ring_watermark.fill\[0\]$_DFF_P_/D}
connect_pin {eco_01634} {u_ring_watermark.fill\[0\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[0\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[10\]$_DFF_P_/CLK}
connect_pin {eco_22385} {u_ring_watermark.fill\[10\]$_DFF_P_/D}
connect_pin {eco_01644} {u_ring_watermark.fill\[10\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[10\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[11\]$_DFF_P_/CLK}
connect_pin {eco_22386} {u_ring_watermark.fill\[11\]$_DFF_P_/D}
connect_pin {eco_01645} {u_ring_watermark.fill\[11\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[11\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[12\]$_DFF_P_/CLK}
connect_pin {eco_22387} {u_ring_watermark.fill\[12\]$_DFF_P_/D}
connect_pin {eco_01646} {u_ring_watermark.fill\[12\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[12\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[13\]$_DFF_P_/CLK}
connect_pin {eco_22388} {u_ring_watermark.fill\[13\]$_DFF_P_/D}
connect_pin {eco_01647} {u_ring_watermark.fill\[13\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[13\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[14\]$_DFF_P_/CLK}
connect_pin {eco_22389} {u_ring_watermark.fill\[14\]$_DFF_P_/D}
connect_pin {eco_01648} {u_ring_watermark.fill\[14\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[14\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[15\]$_DFF_P_/CLK}
connect_pin {eco_22390} {u_ring_watermark.fill\[15\]$_DFF_P_/D}
connect_pin {eco_01649} {u_ring_watermark.fill\[15\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[15\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[16\]$_DFF_P_/CLK}
connect_pin {eco_22391} {u_ring_watermark.fill\[16\]$_DFF_P_/D}
connect_pin {eco_01650} {u_ring_watermark.fill\[16\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[16\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[17\]$_DFF_P_/CLK}
connect_pin {eco_22392} {u_ring_watermark.fill\[17\]$_DFF_P_/D}
connect_pin {eco_01651} {u_ring_watermark.fill\[17\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[17\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[18\]$_DFF_P_/CLK}
connect_pin {eco_22393} {u_ring_watermark.fill\[18\]$_DFF_P_/D}
connect_pin {eco_01652} {u_ring_watermark.fill\[18\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[18\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[19\]$_DFF_P_/CLK}
connect_pin {eco_22394} {u_ring_watermark.fill\[19\]$_DFF_P_/D}
connect_pin {eco_01653} {u_ring_watermark.fill\[19\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[19\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[1\]$_DFF_P_/CLK}
connect_pin {eco_22376} {u_ring_watermark.fill\[1\]$_DFF_P_/D}
connect_pin {eco_01635} {u_ring_watermark.fill\[1\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[1\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[20\]$_DFF_P_/CLK}
connect_pin {eco_22395} {u_ring_watermark.fill\[20\]$_DFF_P_/D}
connect_pin {eco_01654} {u_ring_watermark.fill\[20\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[20\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[2\]$_DFF_P_/CLK}
connect_pin {eco_22377} {u_ring_watermark.fill\[2\]$_DFF_P_/D}
connect_pin {eco_01636} {u_ring_watermark.fill\[2\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[2\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[3\]$_DFF_P_/CLK}
connect_pin {eco_22378} {u_ring_watermark.fill\[3\]$_DFF_P_/D}
connect_pin {eco_01637} {u_ring_watermark.fill\[3\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[3\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[4\]$_DFF_P_/CLK}
connect_pin {eco_22379} {u_ring_watermark.fill\[4\]$_DFF_P_/D}
connect_pin {eco_01638} {u_ring_watermark.fill\[4\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[4\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[5\]$_DFF_P_/CLK}
connect_pin {eco_22380} {u_ring_watermark.fill\[5\]$_DFF_P_/D}
connect_pin {eco_01639} {u_ring_watermark.fill\[5\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[5\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[6\]$_DFF_P_/CLK}
connect_pin {eco_22381} {u_ring_watermark.fill\[6\]$_DFF_P_/D}
connect_pin {eco_01640} {u_ring_watermark.fill\[6\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[6\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[7\]$_DFF_P_/CLK}
connect_pin {eco_22382} {u_ring_watermark.fill\[7\]$_DFF_P_/D}
connect_pin {eco_01641} {u_ring_watermark.fill\[7\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[7\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[8\]$_DFF_P_/CLK}
connect_pin {eco_22383} {u_ring_watermark.fill\[8\]$_DFF_P_/D}
connect_pin {eco_01642} {u_ring_watermark.fill\[8\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[8\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.fill\[9\]$_DFF_P_/CLK}
connect_pin {eco_22384} {u_ring_watermark.fill\[9\]$_DFF_P_/D}
connect_pin {eco_01643} {u_ring_watermark.fill\[9\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.fill\[9\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[0\]$_DFFE_PP_/CLK}
connect_pin {eco_18689} {u_ring_watermark.level\[0\]$_DFFE_PP_/D}
connect_pin {eco_00353} {u_ring_watermark.level\[0\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[0\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[10\]$_DFFE_PP_/CLK}
connect_pin {eco_18716} {u_ring_watermark.level\[10\]$_DFFE_PP_/D}
connect_pin {eco_00363} {u_ring_watermark.level\[10\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[10\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[11\]$_DFFE_PP_/CLK}
connect_pin {eco_18718} {u_ring_watermark.level\[11\]$_DFFE_PP_/D}
connect_pin {eco_00364} {u_ring_watermark.level\[11\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[11\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[12\]$_DFFE_PP_/CLK}
connect_pin {eco_18721} {u_ring_watermark.level\[12\]$_DFFE_PP_/D}
connect_pin {eco_00365} {u_ring_watermark.level\[12\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[12\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[13\]$_DFFE_PP_/CLK}
connect_pin {eco_18724} {u_ring_watermark.level\[13\]$_DFFE_PP_/D}
connect_pin {eco_00366} {u_ring_watermark.level\[13\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[13\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[14\]$_DFFE_PP_/CLK}
connect_pin {eco_18727} {u_ring_watermark.level\[14\]$_DFFE_PP_/D}
connect_pin {eco_00367} {u_ring_watermark.level\[14\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[14\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[15\]$_DFFE_PP_/CLK}
connect_pin {eco_18730} {u_ring_watermark.level\[15\]$_DFFE_PP_/D}
connect_pin {eco_00368} {u_ring_watermark.level\[15\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[15\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[16\]$_DFFE_PP_/CLK}
connect_pin {eco_18732} {u_ring_watermark.level\[16\]$_DFFE_PP_/D}
connect_pin {eco_00369} {u_ring_watermark.level\[16\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[16\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[17\]$_DFFE_PP_/CLK}
connect_pin {eco_18735} {u_ring_watermark.level\[17\]$_DFFE_PP_/D}
connect_pin {eco_00370} {u_ring_watermark.level\[17\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[17\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[18\]$_DFFE_PP_/CLK}
connect_pin {eco_18738} {u_ring_watermark.level\[18\]$_DFFE_PP_/D}
connect_pin {eco_00371} {u_ring_watermark.level\[18\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[18\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[19\]$_DFFE_PP_/CLK}
connect_pin {eco_18740} {u_ring_watermark.level\[19\]$_DFFE_PP_/D}
connect_pin {eco_00372} {u_ring_watermark.level\[19\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[19\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[1\]$_DFFE_PP_/CLK}
connect_pin {eco_18691} {u_ring_watermark.level\[1\]$_DFFE_PP_/D}
connect_pin {eco_00354} {u_ring_watermark.level\[1\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[1\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[20\]$_DFFE_PP_/CLK}
connect_pin {eco_18743} {u_ring_watermark.level\[20\]$_DFFE_PP_/D}
connect_pin {eco_00373} {u_ring_watermark.level\[20\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[20\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[2\]$_DFFE_PP_/CLK}
connect_pin {eco_18693} {u_ring_watermark.level\[2\]$_DFFE_PP_/D}
connect_pin {eco_00355} {u_ring_watermark.level\[2\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[2\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[3\]$_DFFE_PP_/CLK}
connect_pin {eco_18695} {u_ring_watermark.level\[3\]$_DFFE_PP_/D}
connect_pin {eco_00356} {u_ring_watermark.level\[3\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[3\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[4\]$_DFFE_PP_/CLK}
connect_pin {eco_18698} {u_ring_watermark.level\[4\]$_DFFE_PP_/D}
connect_pin {eco_00357} {u_ring_watermark.level\[4\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[4\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[5\]$_DFFE_PP_/CLK}
connect_pin {eco_18701} {u_ring_watermark.level\[5\]$_DFFE_PP_/D}
connect_pin {eco_00358} {u_ring_watermark.level\[5\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[5\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[6\]$_DFFE_PP_/CLK}
connect_pin {eco_18704} {u_ring_watermark.level\[6\]$_DFFE_PP_/D}
connect_pin {eco_00359} {u_ring_watermark.level\[6\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[6\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[7\]$_DFFE_PP_/CLK}
connect_pin {eco_18707} {u_ring_watermark.level\[7\]$_DFFE_PP_/D}
connect_pin {eco_00360} {u_ring_watermark.level\[7\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[7\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[8\]$_DFFE_PP_/CLK}
connect_pin {eco_18710} {u_ring_watermark.level\[8\]$_DFFE_PP_/D}
connect_pin {eco_00361} {u_ring_watermark.level\[8\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[8\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level\[9\]$_DFFE_PP_/CLK}
connect_pin {eco_18713} {u_ring_watermark.level\[9\]$_DFFE_PP_/D}
connect_pin {eco_00362} {u_ring_watermark.level\[9\]$_DFFE_PP_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level\[9\]$_DFFE_PP_/SE}
connect_pin {eco_14396} {u_ring_watermark.level_write$_DFF_P_/CLK}
connect_pin {eco_22746} {u_ring_watermark.level_write$_DFF_P_/D}
connect_pin {eco_01711} {u_ring_watermark.level_write$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.level_write$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[0\]$_DFF_P_/CLK}
connect_pin {eco_18126} {u_ring_watermark.read_data\[0\]$_DFF_P_/D}
connect_pin {eco_00204} {u_ring_watermark.read_data\[0\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[0\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[10\]$_DFF_P_/CLK}
connect_pin {eco_18157} {u_ring_watermark.read_data\[10\]$_DFF_P_/D}
connect_pin {eco_00214} {u_ring_watermark.read_data\[10\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[10\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[11\]$_DFF_P_/CLK}
connect_pin {eco_18159} {u_ring_watermark.read_data\[11\]$_DFF_P_/D}
connect_pin {eco_00215} {u_ring_watermark.read_data\[11\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[11\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[12\]$_DFF_P_/CLK}
connect_pin {eco_18161} {u_ring_watermark.read_data\[12\]$_DFF_P_/D}
connect_pin {eco_00216} {u_ring_watermark.read_data\[12\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[12\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[13\]$_DFF_P_/CLK}
connect_pin {eco_18163} {u_ring_watermark.read_data\[13\]$_DFF_P_/D}
connect_pin {eco_00217} {u_ring_watermark.read_data\[13\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[13\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[14\]$_DFF_P_/CLK}
connect_pin {eco_18165} {u_ring_watermark.read_data\[14\]$_DFF_P_/D}
connect_pin {eco_00218} {u_ring_watermark.read_data\[14\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[14\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[15\]$_DFF_P_/CLK}
connect_pin {eco_18167} {u_ring_watermark.read_data\[15\]$_DFF_P_/D}
connect_pin {eco_00219} {u_ring_watermark.read_data\[15\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[15\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[16\]$_DFF_P_/CLK}
connect_pin {eco_18169} {u_ring_watermark.read_data\[16\]$_DFF_P_/D}
connect_pin {eco_00220} {u_ring_watermark.read_data\[16\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[16\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[17\]$_DFF_P_/CLK}
connect_pin {eco_18171} {u_ring_watermark.read_data\[17\]$_DFF_P_/D}
connect_pin {eco_00221} {u_ring_watermark.read_data\[17\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[17\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[18\]$_DFF_P_/CLK}
connect_pin {eco_18173} {u_ring_watermark.read_data\[18\]$_DFF_P_/D}
connect_pin {eco_00222} {u_ring_watermark.read_data\[18\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[18\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[19\]$_DFF_P_/CLK}
connect_pin {eco_18175} {u_ring_watermark.read_data\[19\]$_DFF_P_/D}
connect_pin {eco_00223} {u_ring_watermark.read_data\[19\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[19\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[1\]$_DFF_P_/CLK}
connect_pin {eco_18128} {u_ring_watermark.read_data\[1\]$_DFF_P_/D}
connect_pin {eco_00205} {u_ring_watermark.read_data\[1\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[1\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[20\]$_DFF_P_/CLK}
connect_pin {eco_18177} {u_ring_watermark.read_data\[20\]$_DFF_P_/D}
connect_pin {eco_00224} {u_ring_watermark.read_data\[20\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[20\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[2\]$_DFF_P_/CLK}
connect_pin {eco_18130} {u_ring_watermark.read_data\[2\]$_DFF_P_/D}
connect_pin {eco_00206} {u_ring_watermark.read_data\[2\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[2\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[3\]$_DFF_P_/CLK}
connect_pin {eco_18136} {u_ring_watermark.read_data\[3\]$_DFF_P_/D}
connect_pin {eco_00207} {u_ring_watermark.read_data\[3\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[3\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[4\]$_DFF_P_/CLK}
connect_pin {eco_18138} {u_ring_watermark.read_data\[4\]$_DFF_P_/D}
connect_pin {eco_00208} {u_ring_watermark.read_data\[4\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[4\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[5\]$_DFF_P_/CLK}
connect_pin {eco_18140} {u_ring_watermark.read_data\[5\]$_DFF_P_/D}
connect_pin {eco_00209} {u_ring_watermark.read_data\[5\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[5\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[6\]$_DFF_P_/CLK}
connect_pin {eco_18142} {u_ring_watermark.read_data\[6\]$_DFF_P_/D}
connect_pin {eco_00210} {u_ring_watermark.read_data\[6\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[6\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[7\]$_DFF_P_/CLK}
connect_pin {eco_18151} {u_ring_watermark.read_data\[7\]$_DFF_P_/D}
connect_pin {eco_00211} {u_ring_watermark.read_data\[7\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[7\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[8\]$_DFF_P_/CLK}
connect_pin {eco_18153} {u_ring_watermark.read_data\[8\]$_DFF_P_/D}
connect_pin {eco_00212} {u_ring_watermark.read_data\[8\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[8\]$_DFF_P_/SE}
connect_pin {eco_14396} {u_ring_watermark.read_data\[9\]$_DFF_P_/CLK}
connect_pin {eco_18155} {u_ring_watermark.read_data\[9\]$_DFF_P_/D}
connect_pin {eco_00213} {u_ring_watermark.read_data\[9\]$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.read_data\[9\]$_DFF_P_/SE}
connect_pin {eco_clock} {u_ring_watermark.u_register_gate.u_icg/CLK}
connect_pin {eco_16891} {u_ring_watermark.u_register_gate.u_icg/ENA}
connect_pin {eco_14396} {u_ring_watermark.u_register_gate.u_icg/GCLK}
connect_pin {eco_test_mode} {u_ring_watermark.u_register_gate.u_icg/SE}
connect_pin {eco_clock} {u_ring_watermark.watermark_event$_DFF_P_/CLK}
connect_pin {eco_22730} {u_ring_watermark.watermark_event$_DFF_P_/D}
connect_pin {eco_01704} {u_ring_watermark.watermark_event$_DFF_P_/QN}
connect_pin {eco_scan_enable} {u_ring_watermark.watermark_event$_DFF_P_/SE}
connect_pin {_01638_} {eco_access_rdata_0_read/A}
connect_pin {eco_00205} {eco_access_rdata_0_read/B}
connect_pin {_16282_} {eco_access_rdata_0_read/C}
connect_pin {eco_access_rdata_0_read} {eco_access_rdata_0_read/Y}
connect_pin {_17923_} {eco_access_rdata_0_or/A}
connect_pin {eco_access_rdata_0_read} {eco_access_rdata_0_or/B}
connect_pin {eco_access_rdata_0_d} {eco_access_rdata_0_or/Y}
connect_pin {_01638_} {eco_access_rdata_1_read/A}
connect_pin {eco_00204} {eco_access_rdata_1_read/B}
connect_pin {_16282_} {eco_access_rdata_1_read/C}
connect_pin {eco_access_rdata_1_read} {eco_access_rdata_1_read/Y}
connect_pin {_17927_} {eco_access_rdata_1_or/A}
connect_pin {eco_access_rdata_1_read} {eco_access_rdata_1_or/B}
connect_pin {eco_access_rdata_1_d} {eco_access_rdata_1_or/Y}
connect_pin {_01638_} {eco_access_rdata_2_read/A}
connect_pin {eco_00206} {eco_access_rdata_2_read/B}
connect_pin {_16282_} {eco_access_rdata_2_read/C}
connect_pin {eco_access_rdata_2_read} {eco_access_rdata_2_read/Y}
connect_pin {_17931_} {eco_access_rdata_2_or/A}
connect_pin {eco_access_rdata_2_read} {eco_access_rdata_2_or/B}
connect_pin {eco_access_rdata_2_d} {eco_access_rdata_2_or/Y}
connect_pin {_01638_} {eco_access_rdata_3_read/A}
connect_pin {eco_00207} {eco_access_rdata_3_read/B}
connect_pin {_16282_} {eco_access_rdata_3_read/C}
connect_pin {eco_access_rdata_3_read} {eco_access_rdata_3_read/Y}
connect_pin {_17935_} {eco_access_rdata_3_or/A}
connect_pin {eco_access_rdata_3_read} {eco_access_rdata_3_or/B}
connect_pin {eco_access_rdata_3_d} {eco_access_rdata_3_or/Y}
connect_pin {_01638_} {eco_access_rdata_4_read/A}
connect_pin {eco_00208} {eco_access_rdata_4_read/B}
connect_pin {_16282_} {eco_access_rdata_4_read/C}
connect_pin {eco_access_rdata_4_read} {eco_access_rdata_4_read/Y}
connect_pin {_17939_} {eco_access_rdata_4_or/A}
connect_pin {eco_access_rdata_4_read} {eco_access_rdata_4_or/B}
connect_pin {eco_access_rdata_4_d} {eco_access_rdata_4_or/Y}
connect_pin {_01638_} {eco_access_rdata_5_read/A}
connect_pin {eco_00209} {eco_access_rdata_5_read/B}
connect_pin {_16282_} {eco_access_rdata_5_read/C}
connect_pin {eco_access_rdata_5_read} {eco_access_rdata_5_read/Y}
connect_pin {_17943_} {eco_access_rdata_5_or/A}
connect_pin {eco_access_rdata_5_read} {eco_access_rdata_5_or/B}
connect_pin {eco_access_rdata_5_d} {eco_access_rdata_5_or/Y}
connect_pin {_01638_} {eco_access_rdata_6_read/A}
connect_pin {eco_00210} {eco_access_rdata_6_read/B}
connect_pin {_16282_} {eco_access_rdata_6_read/C}
connect_pin {eco_access_rdata_6_read} {eco_access_rdata_6_read/Y}
connect_pin {_17947_} {eco_access_rdata_6_or/A}
connect_pin {eco_access_rdata_6_read} {eco_access_rdata_6_or/B}
connect_pin {eco_access_rdata_6_d} {eco_access_rdata_6_or/Y}
connect_pin {_01638_} {eco_access_rdata_7_read/A}
connect_pin {eco_00211} {eco_access_rdata_7_read/B}
connect_pin {_16282_} {eco_access_rdata_7_read/C}
connect_pin {eco_access_rdata_7_read} {eco_access_rdata_7_read/Y}
connect_pin {_17951_} {eco_access_rdata_7_or/A}
connect_pin {eco_access_rdata_7_read} {eco_access_rdata_7_or/B}
connect_pin {eco_access_rdata_7_d} {eco_access_rdata_7_or/Y}
connect_pin {_01638_} {eco_access_rdata_8_read/A}
connect_pin {eco_00212} {eco_access_rdata_8_read/B}
connect_pin {_16282_} {eco_access_rdata_8_read/C}
connect_pin {eco_access_rdata_8_read} {eco_access_rdata_8_read/Y}
connect_pin {_17956_} {eco_access_rdata_8_or/A}
connect_pin {eco_access_rdata_8_read} {eco_access_rdata_8_or/B}
connect_pin {eco_access_rdata_8_d} {eco_access_rdata_8_or/Y}
connect_pin {_01638_} {eco_access_rdata_9_read/A}
connect_pin {eco_00213} {eco_access_rdata_9_read/B}
connect_pin {_16282_} {eco_access_rdata_9_read/C}
connect_pin {eco_access_rdata_9_read} {eco_access_rdata_9_read/Y}
connect_pin {_17960_} {eco_access_rdata_9_or/A}
connect_pin {eco_access_rdata_9_read} {eco_access_rdata_9_or/B}
connect_pin {eco_access_rdata_9_d} {eco_access_rdata_9_or/Y}
connect_pin {_01638_} {eco_access_rdata_10_read/A}
connect_pin {eco_00214} {eco_access_rdata_10_read/B}
connect_pin {_16282_} {eco_access_rdata_10_read/C}
connect_pin {eco_access_rdata_10_read} {eco_access_rdata_10_read/Y}
connect_pin {_17964_} {eco_access_rdata_10_or/A}
connect_pin {eco_access_rdata_10_read} {eco_access_rdata_10_or/B}
connect_pin {eco_access_rdata_10_d} {eco_access_rdata_10_or/Y}
connect_pin {_01638_} {eco_access_rdata_11_read/A}
connect_pin {eco_00215} {eco_access_rdata_11_read/B}
connect_pin {_16282_} {eco_access_rdata_11_read/C}
connect_pin {eco_access_rdata_11_read} {eco_access_rdata_11_read/Y}
connect_pin {_17968_} {eco_access_rdata_11_or/A}
connect_pin {eco_access_rdata_11_read} {eco_access_rdata_11_or/B}
connect_pin {eco_access_rdata_11_d} {eco_access_rdata_11_or/Y}
connect_pin {_01638_} {eco_access_rdata_12_read/A}
connect_pin {eco_00216} {eco_access_rdata_12_read/B}
connect_pin {_16282_} {eco_access_rdata_12_read/C}
connect_pin {eco_access_rdata_12_read} {eco_access_rdata_12_read/Y}
connect_pin {_17972_} {eco_access_rdata_12_or/A}
connect_pin {eco_access_rdata_12_read} {eco_access_rdata_12_or/B}
connect_pin {eco_access_rdata_12_d} {eco_access_rdata_12_or/Y}
connect_pin {_01638_} {eco_access_rdata_13_read/A}
connect_pin {eco_00217} {eco_access_rdata_13_read/B}
connect_pin {_16282_} {eco_access_rdata_13_read/C}
connect_pin {eco_access_rdata_13_read} {eco_access_rdata_13_read/Y}
connect_pin {_17976_} {eco_access_rdata_13_or/A}
connect_pin {eco_access_rdata_13_read} {eco_access_rdata_13_or/B}
connect_pin {eco_access_rdata_13_d} {eco_access_rdata_13_or/Y}
connect_pin {_01638_} {eco_access_rdata_14_read/A}
connect_pin {eco_00218} {eco_access_rdata_14_read/B}
connect_pin {_16282_} {eco_access_rdata_14_read/C}
connect_pin {eco_access_rdata_14_read} {eco_access_rdata_14_read/Y}
connect_pin {_17980_} {eco_access_rdata_14_or/A}
connect_pin {eco_access_rdata_14_read} {eco_access_rdata_14_or/B}
connect_pin {eco_access_rdata_14_d} {eco_access_rdata_14_or/Y}
connect_pin {_01638_} {eco_access_rdata_15_read/A}
connect_pin {eco_00219} {eco_access_rdata_15_read/B}
connect_pin {_16282_} {eco_access_rdata_15_read/C}
connect_pin {eco_access_rdata_15_read} {eco_access_rdata_15_read/Y}
connect_pin {_17984_} {eco_access_rdata_15_or/A}
connect_pin {eco_access_rdata_15_read} {eco_access_rdata_15_or/B}
connect_pin {eco_access_rdata_15_d} {eco_access_rdata_15_or/Y}
connect_pin {_01638_} {eco_access_rdata_16_read/A}
connect_pin {eco_00220} {eco_access_rdata_16_read/B}
connect_pin {_16282_} {eco_access_rdata_16_read/C}
connect_pin {eco_access_rdata_16_read} {eco_access_rdata_16_read/Y}
connect_pin {_17988_} {eco_access_rdata_16_or/A}
connect_pin {eco_access_rdata_16_read} {eco_access_rdata_16_or/B}
connect_pin {eco_access_rdata_16_d} {eco_access_rdata_16_or/Y}
connect_pin {_01638_} {eco_access_rdata_17_read/A}
connect_pin {eco_00221} {eco_access_rdata_17_read/B}
connect_pin {_16282_} {eco_access_rdata_17_read/C}
connect_pin {eco_access_rdata_17_read} {eco_access_rdata_17_read/Y}
connect_pin {_17992_} {eco_access_rdata_17_or/A}
connect_pin {eco_access_rdata_17_read} {eco_access_rdata_17_or/B}
connect_pin {eco_access_rdata_17_d} {eco_access_rdata_17_or/Y}
connect_pin {_01638_} {eco_access_rdata_18_read/A}
connect_pin {eco_00222} {eco_access_rdata_18_read/B}
connect_pin {_16282_} {eco_access_rdata_18_read/C}
connect_pin {eco_access_rdata_18_read} {eco_access_rdata_18_read/Y}
connect_pin {_17996_} {eco_access_rdata_18_or/A}
connect_pin {eco_access_rdata_18_read} {eco_access_rdata_18_or/B}
connect_pin {eco_access_rdata_18_d} {eco_access_rdata_18_or/Y}
connect_pin {_01638_} {eco_access_rdata_19_read/A}
connect_pin {eco_00223} {eco_access_rdata_19_read/B}
connect_pin {_16282_} {eco_access_rdata_19_read/C}
connect_pin {eco_access_rdata_19_read} {eco_access_rdata_19_read/Y}
connect_pin {_18000_} {eco_access_rdata_19_or/A}
connect_pin {eco_access_rdata_19_read} {eco_access_rdata_19_or/B}
connect_pin {eco_access_rdata_19_d} {eco_access_rdata_19_or/Y}
connect_pin {_01638_} {eco_access_rdata_20_read/A}
connect_pin {eco_00224} {eco_access_rdata_20_read/B}
connect_pin {_16282_} {eco_access_rdata_20_read/C}
connect_pin {eco_access_rdata_20_read} {eco_access_rdata_20_read/Y}
connect_pin {_18004_} {eco_access_rdata_20_or/A}
connect_pin {eco_access_rdata_20_read} {eco_access_rdata_20_or/B}
connect_pin {eco_access_rdata_20_d} {eco_access_rdata_20_or/Y}

# read data of the register block
disconnect_pin {_17923_} {u_registers.access_rdata\[0\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_0_d} {u_registers.access_rdata\[0\]$_DFFE_PP_/D}
disconnect_pin {_17927_} {u_registers.access_rdata\[1\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_1_d} {u_registers.access_rdata\[1\]$_DFFE_PP_/D}
disconnect_pin {_17931_} {u_registers.access_rdata\[2\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_2_d} {u_registers.access_rdata\[2\]$_DFFE_PP_/D}
disconnect_pin {_17935_} {u_registers.access_rdata\[3\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_3_d} {u_registers.access_rdata\[3\]$_DFFE_PP_/D}
disconnect_pin {_17939_} {u_registers.access_rdata\[4\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_4_d} {u_registers.access_rdata\[4\]$_DFFE_PP_/D}
disconnect_pin {_17943_} {u_registers.access_rdata\[5\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_5_d} {u_registers.access_rdata\[5\]$_DFFE_PP_/D}
disconnect_pin {_17947_} {u_registers.access_rdata\[6\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_6_d} {u_registers.access_rdata\[6\]$_DFFE_PP_/D}
disconnect_pin {_17951_} {u_registers.access_rdata\[7\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_7_d} {u_registers.access_rdata\[7\]$_DFFE_PP_/D}
disconnect_pin {_17956_} {u_registers.access_rdata\[8\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_8_d} {u_registers.access_rdata\[8\]$_DFFE_PP_/D}
disconnect_pin {_17960_} {u_registers.access_rdata\[9\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_9_d} {u_registers.access_rdata\[9\]$_DFFE_PP_/D}
disconnect_pin {_17964_} {u_registers.access_rdata\[10\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_10_d} {u_registers.access_rdata\[10\]$_DFFE_PP_/D}
disconnect_pin {_17968_} {u_registers.access_rdata\[11\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_11_d} {u_registers.access_rdata\[11\]$_DFFE_PP_/D}
disconnect_pin {_17972_} {u_registers.access_rdata\[12\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_12_d} {u_registers.access_rdata\[12\]$_DFFE_PP_/D}
disconnect_pin {_17976_} {u_registers.access_rdata\[13\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_13_d} {u_registers.access_rdata\[13\]$_DFFE_PP_/D}
disconnect_pin {_17980_} {u_registers.access_rdata\[14\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_14_d} {u_registers.access_rdata\[14\]$_DFFE_PP_/D}
disconnect_pin {_17984_} {u_registers.access_rdata\[15\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_15_d} {u_registers.access_rdata\[15\]$_DFFE_PP_/D}
disconnect_pin {_17988_} {u_registers.access_rdata\[16\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_16_d} {u_registers.access_rdata\[16\]$_DFFE_PP_/D}
disconnect_pin {_17992_} {u_registers.access_rdata\[17\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_17_d} {u_registers.access_rdata\[17\]$_DFFE_PP_/D}
disconnect_pin {_17996_} {u_registers.access_rdata\[18\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_18_d} {u_registers.access_rdata\[18\]$_DFFE_PP_/D}
disconnect_pin {_18000_} {u_registers.access_rdata\[19\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_19_d} {u_registers.access_rdata\[19\]$_DFFE_PP_/D}
disconnect_pin {_18004_} {u_registers.access_rdata\[20\]$_DFFE_PP_/D}
connect_pin {eco_access_rdata_20_d} {u_registers.access_rdata\[20\]$_DFFE_PP_/D}
