VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nisqually_ptd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 186516 192240 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3414 BY 1 STEP 54 0 ;
ROW ROW_703 asap7sc7p5t 1080 190890 FS DO 3414 BY 1 STEP 54 0 ;

COMPONENTS 18 ;
    - u_dispatch.u_bank_l0_b0.u_macro fakeram7_128x64 + FIXED ( 33440 96144 ) N ;
    - u_dispatch.u_bank_l0_b1.u_macro fakeram7_128x64 + FIXED ( 50160 96144 ) FN ;
    - u_dispatch.u_bank_l1_b0.u_macro fakeram7_128x64 + FIXED ( 33440 74520 ) FS ;
    - u_dispatch.u_bank_l1_b1.u_macro fakeram7_128x64 + FIXED ( 50160 74520 ) S ;
    - u_elastic.u_data_ram.u_macro fakeregfile_128x64 + FIXED ( 1080 96144 ) FN ;
    - u_elastic.u_tag_ram.u_macro fakeregfile_128x64 + FIXED ( 1080 62520 ) S ;
    - u_formatter.u_out_ram0.u_macro fakeram_256x64 + FIXED ( 119996 96144 ) FN ;
    - u_formatter.u_out_ram1.u_macro fakeram_256x64 + FIXED ( 152716 96144 ) FN ;
    - u_formatter.u_out_ram2.u_macro fakeram_256x64 + FIXED ( 119996 54120 ) S ;
    - u_formatter.u_out_ram3.u_macro fakeram_256x64 + FIXED ( 152716 54120 ) FS ;
    - u_return_stack0.u_stack_ram0.u_macro fakeram_256x64 + FIXED ( 1080 149136 ) FN ;
    - u_return_stack0.u_stack_ram1.u_macro fakeram_256x64 + FIXED ( 33800 149136 ) N ;
    - u_return_stack0.u_stack_ram2.u_macro fakeram_256x64 + FIXED ( 50520 149136 ) FN ;
    - u_return_stack0.u_stack_ram3.u_macro fakeram_256x64 + FIXED ( 83240 149136 ) N ;
    - u_return_stack1.u_stack_ram0.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) S ;
    - u_return_stack1.u_stack_ram1.u_macro fakeram_256x64 + FIXED ( 33800 1080 ) FS ;
    - u_return_stack1.u_stack_ram2.u_macro fakeram_256x64 + FIXED ( 50520 1080 ) S ;
    - u_return_stack1.u_stack_ram3.u_macro fakeram_256x64 + FIXED ( 83240 1080 ) FS ;
END COMPONENTS

END DESIGN
