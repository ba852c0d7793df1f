Runs
====

=========================  ===============  =========  =========  =========  ========  =====  ===========  =====================================
run                        stage reached    WNS (ps)   TNS (ps)   hold (ps)  overflow  DRC    area (um2)   record
=========================  ===============  =========  =========  =========  ========  =====  ===========  =====================================
rdm_part WINDOW=16         synthesis        -54.5      -2,497     n/a        n/a       n/a    3,739        ``part_synth_trial.rst``
rdm_part f7c856f           detailed place   -38.1      -159.7     -5.2       0.099     n/a    4,199        ``part_place.rst``
rdm_part d89fba4           detailed place   +19.5      0          -5.7       0.100     n/a    4,126        ``part_place.rst``
rdm_part b813727           detailed place   +74.1      0          -2.2       0.099     n/a    4,093        ``part_place.rst``
rdm_part b813727 routed    detailed route   +10.1      0          +2.7       0         1,639  n/a          ``part_route.rst``
rdm_part 279ec38 routed    detailed route   +35.7      0          +8.1       0         0      n/a          ``part_route.rst``
rdm_part 168c928 run 1     sign-off         +15.3      0          -1.5       0         0      4,666        ``part_route.rst``
rdm_part 168c928 run 2     sign-off         +41.6      0          +16.8      0         0      4,683        ``part_route.rst``
rdm_part M5 band straps    detailed route   +25.7      0          +15.1      0         0      n/a          ``part_route.rst``
rdm_top 50% spine          placement        -690.4     -69,934    +22.8      885,569   n/a    9,367        ``top_first_place.rst``
rdm_top 35% spine (trial)  placement        -610.8     -166,728   +24.5      463,221   n/a    8,893        ``top_first_place.rst``
rdm_top ingest in region   placement        -603.1     -78,640    +31.6      n/a       n/a    9,460        ``top_first_place.rst``
rdm_top fenced 7b8a2ea     placement        -602.9     -103,315   +16.0      1019229   n/a    10,145       ``top_place_2.rst``
rdm_top unfenced 35%       global route     +46.3      0          +19.6      0         n/a    9,084        ``top_place_2.rst``
rdm_top unfenced 50%       global route     +73.9      0          +28.0      0         n/a    9,016        ``top_place_2.rst``
rdm_part 5eb3ca8 sign-off  sign-off         +30.6      0          +13.3      0         0      4,645        ``part_route.rst``
rdm_top final ECO          detailed route   +39.1      0          +17.5      0         0      n/a          ``top_route.rst``
rdm_top final sign-off     sign-off         +49.0      0          +18.2      0         392    n/a          ``top_route.rst``
rdm_part 77fdbaa release   sign-off         +42.5      0          +16.3      0         0      4,532        ``release.rst``
rdm_top 77fdbaa release    sign-off         +50.7      0          +18.3      0         392    9,492        ``release.rst``
rdm_top BUFx16f, spacing   ECO              +46.9      0          +18.5      0         n/a    n/a          ``release_1_0_1.rst``
rdm_top BUFx24 kept        ECO              +46.2      0          +16.4      0         n/a    n/a          ``release_1_0_1.rst``
rdm_part f1e2a60 1.0.1     sign-off         +42.5      0          +16.3      0         0      4,532        ``release_1_0_1.rst``
rdm_top f1e2a60 1.0.1      sign-off         +55.0      0          +17.7      0         392    9,677        ``release_1_0_1.rst``
rdm_top 1.1 trial          ECO              +58.0      0          +1.9       0         n/a    n/a          ``release_1_1.rst``
rdm_part 9038217 1.1       sign-off         +43.9      0          +5.2       0         0      4,317        ``release_1_1.rst``
rdm_top 9038217 1.1        sign-off         +58.1      0          +3.6       0         392    9,052        ``release_1_1.rst``
rdm_part 1.2 trial         sign-off         +34.0      0          +5.5       0         0      4,462        ``release_1_2.rst``
rdm_top 1.2 trial          sign-off         +85.1      0          +5.4       0         392    9,196        ``release_1_2.rst``
rdm_part 60c833a 1.2       sign-off         +24.9      0          +7.4       0         0      4,460        ``release_1_2.rst``
rdm_top 60c833a 1.2        sign-off         +79.9      0          +7.2       0         392    9,230        ``release_1_2.rst``
rdm_top rev 02 trial       ECO (flow)       +16.6      0          +7.2       0         n/a    n/a          ``release_1_2_1.rst``
rdm_top rev 02 trial       sign-off         +32.0      0          +7.2       0         392    9,230        ``release_1_2_1.rst``
rdm_part 9fdc33d 1.2.1     sign-off         +24.9      0          +7.4       0         0      4,460        ``release_1_2_1.rst``
rdm_top 9fdc33d 1.2.1      sign-off         +79.9      0          +7.2       0         392    9,230        ``release_1_2_1.rst``
rdm_top rev 02 9fdc33d     sign-off         +32.0      0          +7.2       0         392    9,230        ``release_1_2_1.rst``
rdm_part ea45207 1.3       sign-off         +80.5      0          +7.2       0         0      4,365        ``release_1_3.rst``
rdm_top ea45207 1.3        sign-off         +95.6      0          +6.1       0         392    9,162        ``release_1_3.rst``
rdm_part 1.3 at 842 ps     sign-off timing  -18.5      -139.5     +7.2       0         n/a    4,365        ``release_1_4.rst``
rdm_top 1.3 at 842 ps      sign-off timing  -3.4       -3.4       +8.2       0         n/a    9,162        ``release_1_4.rst``
rdm_part 64513e0 1.4       sign-off         +87.3      0          +5.9       0         0      4,445        ``release_1_4.rst``
rdm_part_fast 64513e0      sign-off         +37.8      0          +5.9       0         0      4,445        ``release_1_4.rst``
rdm_top 64513e0 1.4        sign-off         +162.8     0          +6.6       0         184    9,225        ``release_1_4.rst``
rdm_top_fast 64513e0       sign-off         +63.8      0          +6.6       0         184    9,225        ``release_1_4.rst``
rdm_part 21f07f2 1.5       sign-off         +153.6     0          +6.0       0         0      4,222        ``release_1_5.rst``
rdm_part_fast 21f07f2      sign-off         +63.4      0          +6.0       0         0      4,222        ``release_1_5.rst``
rdm_top 21f07f2 1.5        sign-off         +160.4     0          +6.4       0         184    9,202        ``release_1_5.rst``
rdm_top_fast 21f07f2       sign-off         +61.4      0          +6.4       0         184    9,202        ``release_1_5.rst``
rdm_part 57f0d7b 1.6       sign-off         +153.6     0          +6.0       0         0      4,222        ``release_1_6.rst``
rdm_part_fast 57f0d7b      sign-off         +63.4      0          +6.0       0         0      4,222        ``release_1_6.rst``
rdm_top 57f0d7b 1.6        sign-off         +176.3     0          +7.2       0         392    9,330        ``release_1_6.rst``
rdm_top_fast 57f0d7b       timing (trial)   +77.3      0          +7.2       0         n/a    9,330        ``release_1_6.rst``
rdm_top bus-in trial       ECO              +71.2      0          +7.5       0         n/a    n/a          ``release_1_6.rst``
rdm_top 07112f4 trial      sign-off timing  +176.2     0          +7.0       0         n/a    9,330        ``release_1_6.rst``
rdm_part 972d6b0 1.6       sign-off         +153.6     0          +6.0       0         0      4,222        ``release_1_6.rst``
rdm_part_fast 972d6b0      sign-off         +63.4      0          +6.0       0         0      4,222        ``release_1_6.rst``
rdm_top 972d6b0 1.6        sign-off         +176.2     0          +7.0       0         392    9,330        ``release_1_6.rst``
rdm_top_fast 972d6b0       sign-off         +77.2      0          +7.0       0         392    9,330        ``release_1_6.rst``
rdm_part 851fac3 1.7       sign-off         +153.6     0          +6.0       0         0      4,222        ``release_1_7.rst``
rdm_part_fast 851fac3      sign-off         +63.4      0          +6.0       0         0      4,222        ``release_1_7.rst``
rdm_top 851fac3 1.7        sign-off         +140.4     0          +7.3       0         392    9,382        ``release_1_7.rst``
rdm_top_fast 851fac3       sign-off         +41.4      0          +7.3       0         392    9,382        ``release_1_7.rst``
rdm_part eb49430 1.8       sign-off         +153.6     0          +6.0       0         0      4,222        ``release_1_8.rst``
rdm_part_fast eb49430      sign-off         +63.4      0          +6.0       0         0      4,222        ``release_1_8.rst``
rdm_top eb49430 1.8        sign-off         +144.2     0          +6.8       0         468    9,411        ``release_1_8.rst``
rdm_top_fast eb49430       sign-off         +45.2      0          +6.8       0         468    9,411        ``release_1_8.rst``
=========================  ===============  =========  =========  =========  ========  =====  ===========  =====================================
