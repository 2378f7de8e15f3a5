5aa00b8af90e104bce5870539d6b47f340e20c4ca88b3fd3b06d28ddf2437395  1_synth.v
081c8743dad26dd36c856fd01e586904046ee3739348932e1a81746445f9f2fa  3_3_stitch.odb
c9ab61e9ee463c3cc21767f0e23c679773248d494b348a8d388d20390730f51b  4_cts.odb
0651b4bb6747598d52d0b5420370fa62454100b81ab05a927723f1a801fb52e8  5_1_grt.odb
09100ea1186636f1b6ceaafe7df9a93d463d95cd3a1db8f7a49e5f6c878ece14  5_2_route.odb
cf14221c3458c5a29e0b95c063502644eabf8923975895db568b91a501eb8c7a  5_3_eco.odb
cf14221c3458c5a29e0b95c063502644eabf8923975895db568b91a501eb8c7a  6_final.odb
2384fce38b23230f6163861c600b67f6b5018b46a928804eb6dc90ac4ee1660a  6_final.gds
0b8a84a7b9c37b852d52fbe8fc0ad3c3fe752d43803288ae05bb591567702811  6_final.v
