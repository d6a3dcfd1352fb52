VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 73980 ) ;
COMPONENTS 8 ;
    - spare_g02_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 35046 51300 ) N ;
    - _26215_ OA331x2_ASAP7_75t_L + PLACED ( 34776 49680 ) N ;
    - _26306_ AND2x2_ASAP7_75t_SL + PLACED ( 34506 50760 ) FN ;
    - _26317_ AND4x1_ASAP7_75t_L + PLACED ( 35046 50490 ) FS ;
    - rebuffer2336 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 34506 50490 ) FS ;
    - remap3693 OA22x2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 34182 51840 ) N ;
    - remap3698 MAJx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 33966 51570 ) S ;
    - remap3699 AO22x1_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 34938 51570 ) S ;
END COMPONENTS
NETS 2 ;
    - _05698_ ( _26215_ Y ) ( rebuffer2336 A ) ( remap3693 B2 ) ( remap3699 A1 ) ( remap3698 C ) ( _26317_ B ) + USE SIGNAL
      + ROUTED M2 ( 35181 50607 ) RECT ( 5 -9 41 9 )
      NEW M2 ( 34533 50571 ) RECT ( 5 -9 23 9 )
      NEW M2 ( 34209 51687 ) RECT ( 5 -9 23 9 )
      NEW M4 ( 34533 51708 ) ( 35361 * )
      NEW M4 ( 34209 51708 ) ( 34533 * )
      NEW M3 ( 35361 51708 ) ( * 51723 )
      NEW M3 ( 34533 51708 ) ( * 51921 )
      NEW M3 ( 34533 50841 ) ( * 51708 )
      NEW M3 ( 34533 50607 ) ( * 50841 )
      NEW M3 ( 34533 50571 ) ( * 50607 )
      NEW M3 ( 34533 49905 ) ( * 50571 )
      NEW M3 ( 34209 51687 ) ( * 51708 )
      NEW M2 ( 34533 51921 ) ( 34587 * )
      NEW M2 ( 35361 51723 ) ( 35397 * )
      NEW M2 ( 34533 50607 ) ( 35181 * )
      NEW M2 ( 34533 49905 ) ( 34830 * )
      NEW M3 ( 35361 51708 ) VIA34
      NEW M3 ( 34533 51708 ) VIA34
      NEW M3 ( 34209 51708 ) VIA34
      NEW M2 ( 34533 51921 ) VIA23
      NEW M2 ( 35361 51723 ) VIA23
      NEW M2 ( 34209 51687 ) VIA23
      NEW M2 ( 34533 50607 ) VIA23
      NEW M2 ( 34533 50571 ) VIA23
      NEW M2 ( 34533 49905 ) VIA23
      NEW M1 ( 34587 51921 ) VIA12
      NEW M1 ( 35397 51723 ) VIA12
      NEW M1 ( 34209 51687 ) VIA12
      NEW M1 ( 35181 50607 ) VIA12
      NEW M1 ( 34533 50571 ) VIA12
      NEW M1 ( 34830 49905 ) VIA12 ;
    - syn_n4 ( spare_g02_nor2_0 Y ) ( _26306_ A ) + USE SIGNAL
      + ROUTED M3 ( 34965 50841 ) ( * 51453 )
      NEW M2 ( 34965 51453 ) ( 35343 * )
      NEW M2 ( 34695 50841 ) ( 34965 * )
      NEW M2 ( 34965 50841 ) VIA23
      NEW M1 ( 35343 51453 ) VIA12
      NEW M1 ( 34695 50841 ) VIA12 ;
END NETS
END DESIGN
