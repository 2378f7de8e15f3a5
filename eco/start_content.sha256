# Layout content of the release 1.1 databases as signed off (build/flow of the release run at fc94d78), one
# digest a database, written by eco/content.tcl and eco/content.py from those files; make start compares its
# rebuild with them.
72153c9dbef3ae3b721cbd47ffac615417b031eea9a71b093bc580fc6a57ea38  4_cts.odb
f4145108c178dc286f32ed501cfb56a780193dda90ba1ba834bfc0362f76bbda  5_1_grt.odb
8914e2e6e934ce76cf3eabd1cae54598e69c30ee17e818fdd1876c103f8d31c2  5_2_route.odb
02f46f4299882c446e6f11b2b281d7c59d5b5f20ec67fa0721f8bfdf11b1d5e4  5_3_eco.odb
02f46f4299882c446e6f11b2b281d7c59d5b5f20ec67fa0721f8bfdf11b1d5e4  6_final.odb
