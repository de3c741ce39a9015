b16edf946c2703634b61eef74ab55bbd82fde468a34b33961aa8d820ecb429a5  grayling_mgt.def (release 1.1, views of 79901a3)
