VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nisqually_ptd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 186516 187650 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3414 BY 1 STEP 54 0 ;
ROW ROW_686 asap7sc7p5t 1080 186300 N DO 3414 BY 1 STEP 54 0 ;

COMPONENTS 22 ;
    - u_dispatch.u_bank_l0_b0.u_macro fakeram7_128x64 + FIXED ( 33440 93840 ) N ;
    - u_dispatch.u_bank_l0_b1.u_macro fakeram7_128x64 + FIXED ( 50160 93840 ) FN ;
    - u_dispatch.u_bank_l1_b0.u_macro fakeram7_128x64 + FIXED ( 33440 72120 ) FS ;
    - u_dispatch.u_bank_l1_b1.u_macro fakeram7_128x64 + FIXED ( 50160 72120 ) S ;
    - u_elastic.u_data_ram.u_macro fakeregfile_128x64 + FIXED ( 1080 93840 ) FN ;
    - u_elastic.u_tag_ram.u_macro fakeregfile_128x64 + FIXED ( 1080 60120 ) S ;
    - u_formatter.u_out_bank0_ram0.u_macro fakeram7_128x64 + FIXED ( 119996 93864 ) S ;
    - u_formatter.u_out_bank0_ram1.u_macro fakeram7_128x64 + FIXED ( 152716 93864 ) FS ;
    - u_formatter.u_out_bank0_ram2.u_macro fakeram7_128x64 + FIXED ( 119996 72096 ) FN ;
    - u_formatter.u_out_bank0_ram3.u_macro fakeram7_128x64 + FIXED ( 152716 72096 ) N ;
    - u_formatter.u_out_bank1_ram0.u_macro fakeram7_128x64 + FIXED ( 119996 115584 ) FN ;
    - u_formatter.u_out_bank1_ram1.u_macro fakeram7_128x64 + FIXED ( 152716 115584 ) FS ;
    - u_formatter.u_out_bank1_ram2.u_macro fakeram7_128x64 + FIXED ( 119996 48376 ) S ;
    - u_formatter.u_out_bank1_ram3.u_macro fakeram7_128x64 + FIXED ( 152716 50376 ) FS ;
    - u_return_stack0.u_stack_ram0.u_macro fakeram_256x64 + FIXED ( 1080 144528 ) FN ;
    - u_return_stack0.u_stack_ram1.u_macro fakeram_256x64 + FIXED ( 33800 144528 ) N ;
    - u_return_stack0.u_stack_ram2.u_macro fakeram_256x64 + FIXED ( 50520 144528 ) FN ;
    - u_return_stack0.u_stack_ram3.u_macro fakeram_256x64 + FIXED ( 83240 144528 ) N ;
    - u_return_stack1.u_stack_ram0.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) S ;
    - u_return_stack1.u_stack_ram1.u_macro fakeram_256x64 + FIXED ( 33800 1080 ) FS ;
    - u_return_stack1.u_stack_ram2.u_macro fakeram_256x64 + FIXED ( 50520 1080 ) S ;
    - u_return_stack1.u_stack_ram3.u_macro fakeram_256x64 + FIXED ( 83240 1080 ) FS ;
END COMPONENTS

END DESIGN
